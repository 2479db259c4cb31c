# written by scripts/power_sources.tcl from the floorplan database; make power-sources rewrites it
[power]
sources.VDD = [
    ["TopMetal1", 2863.96, 50.00],
    ["TopMetal1", 2863.96, 250.00],
    ["TopMetal1", 2863.96, 450.00],
    ["TopMetal1", 2863.96, 650.00],
    ["TopMetal1", 2863.96, 850.00],
    ["TopMetal1", 2863.96, 1050.00],
    ["TopMetal1", 2863.96, 1250.00],
    ["TopMetal1", 2788.36, 50.00],
    ["TopMetal1", 2788.36, 250.00],
    ["TopMetal1", 2788.36, 450.00],
    ["TopMetal1", 2788.36, 650.00],
    ["TopMetal1", 2788.36, 850.00],
    ["TopMetal1", 2788.36, 1050.00],
    ["TopMetal1", 2788.36, 1250.00],
    ["TopMetal1", 2712.76, 50.00],
    ["TopMetal1", 2712.76, 250.00],
    ["TopMetal1", 2712.76, 450.00],
    ["TopMetal1", 2712.76, 650.00],
    ["TopMetal1", 2712.76, 850.00],
    ["TopMetal1", 2712.76, 1050.00],
    ["TopMetal1", 2712.76, 1250.00],
    ["TopMetal1", 2637.16, 50.00],
    ["TopMetal1", 2637.16, 250.00],
    ["TopMetal1", 2637.16, 450.00],
    ["TopMetal1", 2637.16, 650.00],
    ["TopMetal1", 2637.16, 850.00],
    ["TopMetal1", 2637.16, 1050.00],
    ["TopMetal1", 2637.16, 1250.00],
    ["TopMetal1", 2561.56, 50.00],
    ["TopMetal1", 2561.56, 250.00],
    ["TopMetal1", 2561.56, 450.00],
    ["TopMetal1", 2561.56, 650.00],
    ["TopMetal1", 2561.56, 850.00],
    ["TopMetal1", 2561.56, 1050.00],
    ["TopMetal1", 2561.56, 1250.00],
    ["TopMetal1", 2485.96, 50.00],
    ["TopMetal1", 2485.96, 250.00],
    ["TopMetal1", 2485.96, 450.00],
    ["TopMetal1", 2485.96, 650.00],
    ["TopMetal1", 2485.96, 850.00],
    ["TopMetal1", 2485.96, 1050.00],
    ["TopMetal1", 2485.96, 1250.00],
    ["TopMetal1", 2410.36, 50.00],
    ["TopMetal1", 2410.36, 250.00],
    ["TopMetal1", 2410.36, 450.00],
    ["TopMetal1", 2410.36, 650.00],
    ["TopMetal1", 2410.36, 850.00],
    ["TopMetal1", 2410.36, 1050.00],
    ["TopMetal1", 2410.36, 1250.00],
    ["TopMetal1", 2334.76, 50.00],
    ["TopMetal1", 2334.76, 250.00],
    ["TopMetal1", 2334.76, 450.00],
    ["TopMetal1", 2334.76, 650.00],
    ["TopMetal1", 2334.76, 850.00],
    ["TopMetal1", 2334.76, 1050.00],
    ["TopMetal1", 2334.76, 1250.00],
    ["TopMetal1", 2259.16, 50.00],
    ["TopMetal1", 2259.16, 250.00],
    ["TopMetal1", 2259.16, 450.00],
    ["TopMetal1", 2259.16, 650.00],
    ["TopMetal1", 2259.16, 850.00],
    ["TopMetal1", 2259.16, 1050.00],
    ["TopMetal1", 2259.16, 1250.00],
    ["TopMetal1", 2183.56, 50.00],
    ["TopMetal1", 2183.56, 250.00],
    ["TopMetal1", 2183.56, 450.00],
    ["TopMetal1", 2183.56, 650.00],
    ["TopMetal1", 2183.56, 850.00],
    ["TopMetal1", 2183.56, 1050.00],
    ["TopMetal1", 2183.56, 1250.00],
    ["TopMetal1", 2107.96, 50.00],
    ["TopMetal1", 2107.96, 250.00],
    ["TopMetal1", 2107.96, 450.00],
    ["TopMetal1", 2107.96, 650.00],
    ["TopMetal1", 2107.96, 850.00],
    ["TopMetal1", 2107.96, 1050.00],
    ["TopMetal1", 2107.96, 1250.00],
    ["TopMetal1", 2032.36, 50.00],
    ["TopMetal1", 2032.36, 250.00],
    ["TopMetal1", 2032.36, 450.00],
    ["TopMetal1", 2032.36, 650.00],
    ["TopMetal1", 2032.36, 850.00],
    ["TopMetal1", 2032.36, 1050.00],
    ["TopMetal1", 2032.36, 1250.00],
    ["TopMetal1", 1956.76, 50.00],
    ["TopMetal1", 1956.76, 250.00],
    ["TopMetal1", 1956.76, 450.00],
    ["TopMetal1", 1956.76, 650.00],
    ["TopMetal1", 1956.76, 850.00],
    ["TopMetal1", 1956.76, 1050.00],
    ["TopMetal1", 1956.76, 1250.00],
    ["TopMetal1", 1881.16, 50.00],
    ["TopMetal1", 1881.16, 250.00],
    ["TopMetal1", 1881.16, 450.00],
    ["TopMetal1", 1881.16, 650.00],
    ["TopMetal1", 1881.16, 850.00],
    ["TopMetal1", 1881.16, 1050.00],
    ["TopMetal1", 1881.16, 1250.00],
    ["TopMetal1", 1881.16, 1450.00],
    ["TopMetal1", 1881.16, 1650.00],
    ["TopMetal1", 1881.16, 1850.00],
    ["TopMetal1", 1881.16, 2050.00],
    ["TopMetal1", 1805.56, 50.00],
    ["TopMetal1", 1805.56, 250.00],
    ["TopMetal1", 1805.56, 450.00],
    ["TopMetal1", 1805.56, 650.00],
    ["TopMetal1", 1805.56, 850.00],
    ["TopMetal1", 1805.56, 1050.00],
    ["TopMetal1", 1805.56, 1250.00],
    ["TopMetal1", 1805.56, 1450.00],
    ["TopMetal1", 1805.56, 1650.00],
    ["TopMetal1", 1805.56, 1850.00],
    ["TopMetal1", 1805.56, 2050.00],
    ["TopMetal1", 1729.96, 50.00],
    ["TopMetal1", 1729.96, 250.00],
    ["TopMetal1", 1729.96, 450.00],
    ["TopMetal1", 1729.96, 650.00],
    ["TopMetal1", 1729.96, 850.00],
    ["TopMetal1", 1729.96, 1050.00],
    ["TopMetal1", 1729.96, 1250.00],
    ["TopMetal1", 1729.96, 1450.00],
    ["TopMetal1", 1729.96, 1650.00],
    ["TopMetal1", 1729.96, 1850.00],
    ["TopMetal1", 1729.96, 2050.00],
    ["TopMetal1", 1654.36, 50.00],
    ["TopMetal1", 1654.36, 250.00],
    ["TopMetal1", 1654.36, 450.00],
    ["TopMetal1", 1654.36, 650.00],
    ["TopMetal1", 1654.36, 850.00],
    ["TopMetal1", 1654.36, 1050.00],
    ["TopMetal1", 1654.36, 1250.00],
    ["TopMetal1", 1654.36, 1450.00],
    ["TopMetal1", 1654.36, 1650.00],
    ["TopMetal1", 1654.36, 1850.00],
    ["TopMetal1", 1654.36, 2050.00],
    ["TopMetal1", 1578.76, 50.00],
    ["TopMetal1", 1578.76, 250.00],
    ["TopMetal1", 1578.76, 450.00],
    ["TopMetal1", 1578.76, 650.00],
    ["TopMetal1", 1578.76, 850.00],
    ["TopMetal1", 1578.76, 1050.00],
    ["TopMetal1", 1578.76, 1250.00],
    ["TopMetal1", 1578.76, 1450.00],
    ["TopMetal1", 1578.76, 1650.00],
    ["TopMetal1", 1578.76, 1850.00],
    ["TopMetal1", 1578.76, 2050.00],
    ["TopMetal1", 1503.16, 50.00],
    ["TopMetal1", 1503.16, 250.00],
    ["TopMetal1", 1503.16, 450.00],
    ["TopMetal1", 1503.16, 650.00],
    ["TopMetal1", 1503.16, 850.00],
    ["TopMetal1", 1503.16, 1050.00],
    ["TopMetal1", 1503.16, 1250.00],
    ["TopMetal1", 1503.16, 1450.00],
    ["TopMetal1", 1503.16, 1650.00],
    ["TopMetal1", 1503.16, 1850.00],
    ["TopMetal1", 1503.16, 2050.00],
    ["TopMetal1", 1427.56, 50.00],
    ["TopMetal1", 1427.56, 250.00],
    ["TopMetal1", 1427.56, 450.00],
    ["TopMetal1", 1427.56, 650.00],
    ["TopMetal1", 1427.56, 850.00],
    ["TopMetal1", 1427.56, 1050.00],
    ["TopMetal1", 1427.56, 1250.00],
    ["TopMetal1", 1427.56, 1450.00],
    ["TopMetal1", 1427.56, 1650.00],
    ["TopMetal1", 1427.56, 1850.00],
    ["TopMetal1", 1427.56, 2050.00],
    ["TopMetal1", 1351.96, 50.00],
    ["TopMetal1", 1351.96, 250.00],
    ["TopMetal1", 1351.96, 450.00],
    ["TopMetal1", 1351.96, 650.00],
    ["TopMetal1", 1351.96, 850.00],
    ["TopMetal1", 1351.96, 1050.00],
    ["TopMetal1", 1351.96, 1250.00],
    ["TopMetal1", 1351.96, 1450.00],
    ["TopMetal1", 1351.96, 1650.00],
    ["TopMetal1", 1351.96, 1850.00],
    ["TopMetal1", 1351.96, 2050.00],
    ["TopMetal1", 1276.36, 50.00],
    ["TopMetal1", 1276.36, 250.00],
    ["TopMetal1", 1276.36, 450.00],
    ["TopMetal1", 1276.36, 650.00],
    ["TopMetal1", 1276.36, 850.00],
    ["TopMetal1", 1276.36, 1050.00],
    ["TopMetal1", 1276.36, 1250.00],
    ["TopMetal1", 1276.36, 1450.00],
    ["TopMetal1", 1276.36, 1650.00],
    ["TopMetal1", 1276.36, 1850.00],
    ["TopMetal1", 1276.36, 2050.00],
    ["TopMetal1", 1200.76, 50.00],
    ["TopMetal1", 1200.76, 250.00],
    ["TopMetal1", 1200.76, 450.00],
    ["TopMetal1", 1200.76, 650.00],
    ["TopMetal1", 1200.76, 850.00],
    ["TopMetal1", 1200.76, 1050.00],
    ["TopMetal1", 1200.76, 1250.00],
    ["TopMetal1", 1200.76, 1450.00],
    ["TopMetal1", 1200.76, 1650.00],
    ["TopMetal1", 1200.76, 1850.00],
    ["TopMetal1", 1200.76, 2050.00],
    ["TopMetal1", 1125.16, 50.00],
    ["TopMetal1", 1125.16, 250.00],
    ["TopMetal1", 1125.16, 450.00],
    ["TopMetal1", 1125.16, 650.00],
    ["TopMetal1", 1125.16, 850.00],
    ["TopMetal1", 1125.16, 1050.00],
    ["TopMetal1", 1125.16, 1250.00],
    ["TopMetal1", 1125.16, 1450.00],
    ["TopMetal1", 1125.16, 1650.00],
    ["TopMetal1", 1125.16, 1850.00],
    ["TopMetal1", 1125.16, 2050.00],
    ["TopMetal1", 1049.56, 50.00],
    ["TopMetal1", 1049.56, 250.00],
    ["TopMetal1", 1049.56, 450.00],
    ["TopMetal1", 1049.56, 650.00],
    ["TopMetal1", 1049.56, 850.00],
    ["TopMetal1", 1049.56, 1050.00],
    ["TopMetal1", 1049.56, 1250.00],
    ["TopMetal1", 1049.56, 1450.00],
    ["TopMetal1", 1049.56, 1650.00],
    ["TopMetal1", 1049.56, 1850.00],
    ["TopMetal1", 1049.56, 2050.00],
    ["TopMetal1", 973.96, 50.00],
    ["TopMetal1", 973.96, 250.00],
    ["TopMetal1", 973.96, 450.00],
    ["TopMetal1", 973.96, 650.00],
    ["TopMetal1", 973.96, 850.00],
    ["TopMetal1", 973.96, 1050.00],
    ["TopMetal1", 973.96, 1250.00],
    ["TopMetal1", 973.96, 1450.00],
    ["TopMetal1", 973.96, 1650.00],
    ["TopMetal1", 973.96, 1850.00],
    ["TopMetal1", 973.96, 2050.00],
    ["TopMetal1", 898.36, 50.00],
    ["TopMetal1", 898.36, 250.00],
    ["TopMetal1", 898.36, 450.00],
    ["TopMetal1", 898.36, 650.00],
    ["TopMetal1", 898.36, 850.00],
    ["TopMetal1", 898.36, 1050.00],
    ["TopMetal1", 898.36, 1250.00],
    ["TopMetal1", 898.36, 1450.00],
    ["TopMetal1", 898.36, 1650.00],
    ["TopMetal1", 898.36, 1850.00],
    ["TopMetal1", 898.36, 2050.00],
    ["TopMetal1", 822.76, 50.00],
    ["TopMetal1", 822.76, 250.00],
    ["TopMetal1", 822.76, 450.00],
    ["TopMetal1", 822.76, 650.00],
    ["TopMetal1", 822.76, 850.00],
    ["TopMetal1", 822.76, 1050.00],
    ["TopMetal1", 822.76, 1250.00],
    ["TopMetal1", 822.76, 1450.00],
    ["TopMetal1", 822.76, 1650.00],
    ["TopMetal1", 822.76, 1850.00],
    ["TopMetal1", 822.76, 2050.00],
    ["TopMetal1", 747.16, 50.00],
    ["TopMetal1", 747.16, 250.00],
    ["TopMetal1", 747.16, 450.00],
    ["TopMetal1", 747.16, 650.00],
    ["TopMetal1", 747.16, 850.00],
    ["TopMetal1", 747.16, 1050.00],
    ["TopMetal1", 747.16, 1250.00],
    ["TopMetal1", 747.16, 1450.00],
    ["TopMetal1", 747.16, 1650.00],
    ["TopMetal1", 747.16, 1850.00],
    ["TopMetal1", 747.16, 2050.00],
    ["TopMetal1", 671.56, 50.00],
    ["TopMetal1", 671.56, 250.00],
    ["TopMetal1", 671.56, 450.00],
    ["TopMetal1", 671.56, 650.00],
    ["TopMetal1", 671.56, 850.00],
    ["TopMetal1", 671.56, 1050.00],
    ["TopMetal1", 671.56, 1250.00],
    ["TopMetal1", 671.56, 1450.00],
    ["TopMetal1", 671.56, 1650.00],
    ["TopMetal1", 671.56, 1850.00],
    ["TopMetal1", 671.56, 2050.00],
    ["TopMetal1", 595.96, 50.00],
    ["TopMetal1", 595.96, 250.00],
    ["TopMetal1", 595.96, 450.00],
    ["TopMetal1", 595.96, 650.00],
    ["TopMetal1", 595.96, 850.00],
    ["TopMetal1", 595.96, 1050.00],
    ["TopMetal1", 595.96, 1250.00],
    ["TopMetal1", 595.96, 1450.00],
    ["TopMetal1", 595.96, 1650.00],
    ["TopMetal1", 595.96, 1850.00],
    ["TopMetal1", 595.96, 2050.00],
    ["TopMetal1", 520.36, 50.00],
    ["TopMetal1", 520.36, 250.00],
    ["TopMetal1", 520.36, 450.00],
    ["TopMetal1", 520.36, 650.00],
    ["TopMetal1", 520.36, 850.00],
    ["TopMetal1", 520.36, 1050.00],
    ["TopMetal1", 520.36, 1250.00],
    ["TopMetal1", 520.36, 1450.00],
    ["TopMetal1", 520.36, 1650.00],
    ["TopMetal1", 520.36, 1850.00],
    ["TopMetal1", 520.36, 2050.00],
    ["TopMetal1", 444.76, 50.00],
    ["TopMetal1", 444.76, 250.00],
    ["TopMetal1", 444.76, 450.00],
    ["TopMetal1", 444.76, 650.00],
    ["TopMetal1", 444.76, 850.00],
    ["TopMetal1", 444.76, 1050.00],
    ["TopMetal1", 444.76, 1250.00],
    ["TopMetal1", 444.76, 1450.00],
    ["TopMetal1", 444.76, 1650.00],
    ["TopMetal1", 444.76, 1850.00],
    ["TopMetal1", 444.76, 2050.00],
    ["TopMetal1", 369.16, 50.00],
    ["TopMetal1", 369.16, 250.00],
    ["TopMetal1", 369.16, 450.00],
    ["TopMetal1", 369.16, 650.00],
    ["TopMetal1", 369.16, 850.00],
    ["TopMetal1", 369.16, 1050.00],
    ["TopMetal1", 369.16, 1250.00],
    ["TopMetal1", 369.16, 1450.00],
    ["TopMetal1", 369.16, 1650.00],
    ["TopMetal1", 369.16, 1850.00],
    ["TopMetal1", 369.16, 2050.00],
    ["TopMetal1", 293.56, 50.00],
    ["TopMetal1", 293.56, 250.00],
    ["TopMetal1", 293.56, 450.00],
    ["TopMetal1", 293.56, 650.00],
    ["TopMetal1", 293.56, 850.00],
    ["TopMetal1", 293.56, 1050.00],
    ["TopMetal1", 293.56, 1250.00],
    ["TopMetal1", 293.56, 1450.00],
    ["TopMetal1", 293.56, 1650.00],
    ["TopMetal1", 293.56, 1850.00],
    ["TopMetal1", 293.56, 2050.00],
    ["TopMetal1", 217.96, 50.00],
    ["TopMetal1", 217.96, 250.00],
    ["TopMetal1", 217.96, 450.00],
    ["TopMetal1", 217.96, 650.00],
    ["TopMetal1", 217.96, 850.00],
    ["TopMetal1", 217.96, 1050.00],
    ["TopMetal1", 217.96, 1250.00],
    ["TopMetal1", 217.96, 1450.00],
    ["TopMetal1", 217.96, 1650.00],
    ["TopMetal1", 217.96, 1850.00],
    ["TopMetal1", 217.96, 2050.00],
    ["TopMetal1", 142.36, 50.00],
    ["TopMetal1", 142.36, 250.00],
    ["TopMetal1", 142.36, 450.00],
    ["TopMetal1", 142.36, 650.00],
    ["TopMetal1", 142.36, 850.00],
    ["TopMetal1", 142.36, 1050.00],
    ["TopMetal1", 142.36, 1250.00],
    ["TopMetal1", 142.36, 1450.00],
    ["TopMetal1", 142.36, 1650.00],
    ["TopMetal1", 142.36, 1850.00],
    ["TopMetal1", 142.36, 2050.00],
    ["TopMetal1", 66.76, 50.00],
    ["TopMetal1", 66.76, 250.00],
    ["TopMetal1", 66.76, 450.00],
    ["TopMetal1", 66.76, 650.00],
    ["TopMetal1", 66.76, 850.00],
    ["TopMetal1", 66.76, 1050.00],
    ["TopMetal1", 66.76, 1250.00],
    ["TopMetal1", 66.76, 1450.00],
    ["TopMetal1", 66.76, 1650.00],
    ["TopMetal1", 66.76, 1850.00],
    ["TopMetal1", 66.76, 2050.00],
]
sources.VSS = [
    ["TopMetal1", 2901.76, 150.00],
    ["TopMetal1", 2901.76, 350.00],
    ["TopMetal1", 2901.76, 550.00],
    ["TopMetal1", 2901.76, 750.00],
    ["TopMetal1", 2901.76, 950.00],
    ["TopMetal1", 2901.76, 1150.00],
    ["TopMetal1", 2826.16, 150.00],
    ["TopMetal1", 2826.16, 350.00],
    ["TopMetal1", 2826.16, 550.00],
    ["TopMetal1", 2826.16, 750.00],
    ["TopMetal1", 2826.16, 950.00],
    ["TopMetal1", 2826.16, 1150.00],
    ["TopMetal1", 2750.56, 150.00],
    ["TopMetal1", 2750.56, 350.00],
    ["TopMetal1", 2750.56, 550.00],
    ["TopMetal1", 2750.56, 750.00],
    ["TopMetal1", 2750.56, 950.00],
    ["TopMetal1", 2750.56, 1150.00],
    ["TopMetal1", 2674.96, 150.00],
    ["TopMetal1", 2674.96, 350.00],
    ["TopMetal1", 2674.96, 550.00],
    ["TopMetal1", 2674.96, 750.00],
    ["TopMetal1", 2674.96, 950.00],
    ["TopMetal1", 2674.96, 1150.00],
    ["TopMetal1", 2599.36, 150.00],
    ["TopMetal1", 2599.36, 350.00],
    ["TopMetal1", 2599.36, 550.00],
    ["TopMetal1", 2599.36, 750.00],
    ["TopMetal1", 2599.36, 950.00],
    ["TopMetal1", 2599.36, 1150.00],
    ["TopMetal1", 2523.76, 150.00],
    ["TopMetal1", 2523.76, 350.00],
    ["TopMetal1", 2523.76, 550.00],
    ["TopMetal1", 2523.76, 750.00],
    ["TopMetal1", 2523.76, 950.00],
    ["TopMetal1", 2523.76, 1150.00],
    ["TopMetal1", 2448.16, 150.00],
    ["TopMetal1", 2448.16, 350.00],
    ["TopMetal1", 2448.16, 550.00],
    ["TopMetal1", 2448.16, 750.00],
    ["TopMetal1", 2448.16, 950.00],
    ["TopMetal1", 2448.16, 1150.00],
    ["TopMetal1", 2372.56, 150.00],
    ["TopMetal1", 2372.56, 350.00],
    ["TopMetal1", 2372.56, 550.00],
    ["TopMetal1", 2372.56, 750.00],
    ["TopMetal1", 2372.56, 950.00],
    ["TopMetal1", 2372.56, 1150.00],
    ["TopMetal1", 2296.96, 150.00],
    ["TopMetal1", 2296.96, 350.00],
    ["TopMetal1", 2296.96, 550.00],
    ["TopMetal1", 2296.96, 750.00],
    ["TopMetal1", 2296.96, 950.00],
    ["TopMetal1", 2296.96, 1150.00],
    ["TopMetal1", 2221.36, 150.00],
    ["TopMetal1", 2221.36, 350.00],
    ["TopMetal1", 2221.36, 550.00],
    ["TopMetal1", 2221.36, 750.00],
    ["TopMetal1", 2221.36, 950.00],
    ["TopMetal1", 2221.36, 1150.00],
    ["TopMetal1", 2145.76, 150.00],
    ["TopMetal1", 2145.76, 350.00],
    ["TopMetal1", 2145.76, 550.00],
    ["TopMetal1", 2145.76, 750.00],
    ["TopMetal1", 2145.76, 950.00],
    ["TopMetal1", 2145.76, 1150.00],
    ["TopMetal1", 2070.16, 150.00],
    ["TopMetal1", 2070.16, 350.00],
    ["TopMetal1", 2070.16, 550.00],
    ["TopMetal1", 2070.16, 750.00],
    ["TopMetal1", 2070.16, 950.00],
    ["TopMetal1", 2070.16, 1150.00],
    ["TopMetal1", 1994.56, 150.00],
    ["TopMetal1", 1994.56, 350.00],
    ["TopMetal1", 1994.56, 550.00],
    ["TopMetal1", 1994.56, 750.00],
    ["TopMetal1", 1994.56, 950.00],
    ["TopMetal1", 1994.56, 1150.00],
    ["TopMetal1", 1918.96, 150.00],
    ["TopMetal1", 1918.96, 350.00],
    ["TopMetal1", 1918.96, 550.00],
    ["TopMetal1", 1918.96, 750.00],
    ["TopMetal1", 1918.96, 950.00],
    ["TopMetal1", 1918.96, 1150.00],
    ["TopMetal1", 1843.36, 150.00],
    ["TopMetal1", 1843.36, 350.00],
    ["TopMetal1", 1843.36, 550.00],
    ["TopMetal1", 1843.36, 750.00],
    ["TopMetal1", 1843.36, 950.00],
    ["TopMetal1", 1843.36, 1150.00],
    ["TopMetal1", 1843.36, 1350.00],
    ["TopMetal1", 1843.36, 1550.00],
    ["TopMetal1", 1843.36, 1750.00],
    ["TopMetal1", 1843.36, 1950.00],
    ["TopMetal1", 1767.76, 150.00],
    ["TopMetal1", 1767.76, 350.00],
    ["TopMetal1", 1767.76, 550.00],
    ["TopMetal1", 1767.76, 750.00],
    ["TopMetal1", 1767.76, 950.00],
    ["TopMetal1", 1767.76, 1150.00],
    ["TopMetal1", 1767.76, 1350.00],
    ["TopMetal1", 1767.76, 1550.00],
    ["TopMetal1", 1767.76, 1750.00],
    ["TopMetal1", 1767.76, 1950.00],
    ["TopMetal1", 1692.16, 150.00],
    ["TopMetal1", 1692.16, 350.00],
    ["TopMetal1", 1692.16, 550.00],
    ["TopMetal1", 1692.16, 750.00],
    ["TopMetal1", 1692.16, 950.00],
    ["TopMetal1", 1692.16, 1150.00],
    ["TopMetal1", 1692.16, 1350.00],
    ["TopMetal1", 1692.16, 1550.00],
    ["TopMetal1", 1692.16, 1750.00],
    ["TopMetal1", 1692.16, 1950.00],
    ["TopMetal1", 1616.56, 150.00],
    ["TopMetal1", 1616.56, 350.00],
    ["TopMetal1", 1616.56, 550.00],
    ["TopMetal1", 1616.56, 750.00],
    ["TopMetal1", 1616.56, 950.00],
    ["TopMetal1", 1616.56, 1150.00],
    ["TopMetal1", 1616.56, 1350.00],
    ["TopMetal1", 1616.56, 1550.00],
    ["TopMetal1", 1616.56, 1750.00],
    ["TopMetal1", 1616.56, 1950.00],
    ["TopMetal1", 1540.96, 150.00],
    ["TopMetal1", 1540.96, 350.00],
    ["TopMetal1", 1540.96, 550.00],
    ["TopMetal1", 1540.96, 750.00],
    ["TopMetal1", 1540.96, 950.00],
    ["TopMetal1", 1540.96, 1150.00],
    ["TopMetal1", 1540.96, 1350.00],
    ["TopMetal1", 1540.96, 1550.00],
    ["TopMetal1", 1540.96, 1750.00],
    ["TopMetal1", 1540.96, 1950.00],
    ["TopMetal1", 1465.36, 150.00],
    ["TopMetal1", 1465.36, 350.00],
    ["TopMetal1", 1465.36, 550.00],
    ["TopMetal1", 1465.36, 750.00],
    ["TopMetal1", 1465.36, 950.00],
    ["TopMetal1", 1465.36, 1150.00],
    ["TopMetal1", 1465.36, 1350.00],
    ["TopMetal1", 1465.36, 1550.00],
    ["TopMetal1", 1465.36, 1750.00],
    ["TopMetal1", 1465.36, 1950.00],
    ["TopMetal1", 1389.76, 150.00],
    ["TopMetal1", 1389.76, 350.00],
    ["TopMetal1", 1389.76, 550.00],
    ["TopMetal1", 1389.76, 750.00],
    ["TopMetal1", 1389.76, 950.00],
    ["TopMetal1", 1389.76, 1150.00],
    ["TopMetal1", 1389.76, 1350.00],
    ["TopMetal1", 1389.76, 1550.00],
    ["TopMetal1", 1389.76, 1750.00],
    ["TopMetal1", 1389.76, 1950.00],
    ["TopMetal1", 1314.16, 150.00],
    ["TopMetal1", 1314.16, 350.00],
    ["TopMetal1", 1314.16, 550.00],
    ["TopMetal1", 1314.16, 750.00],
    ["TopMetal1", 1314.16, 950.00],
    ["TopMetal1", 1314.16, 1150.00],
    ["TopMetal1", 1314.16, 1350.00],
    ["TopMetal1", 1314.16, 1550.00],
    ["TopMetal1", 1314.16, 1750.00],
    ["TopMetal1", 1314.16, 1950.00],
    ["TopMetal1", 1238.56, 150.00],
    ["TopMetal1", 1238.56, 350.00],
    ["TopMetal1", 1238.56, 550.00],
    ["TopMetal1", 1238.56, 750.00],
    ["TopMetal1", 1238.56, 950.00],
    ["TopMetal1", 1238.56, 1150.00],
    ["TopMetal1", 1238.56, 1350.00],
    ["TopMetal1", 1238.56, 1550.00],
    ["TopMetal1", 1238.56, 1750.00],
    ["TopMetal1", 1238.56, 1950.00],
    ["TopMetal1", 1162.96, 150.00],
    ["TopMetal1", 1162.96, 350.00],
    ["TopMetal1", 1162.96, 550.00],
    ["TopMetal1", 1162.96, 750.00],
    ["TopMetal1", 1162.96, 950.00],
    ["TopMetal1", 1162.96, 1150.00],
    ["TopMetal1", 1162.96, 1350.00],
    ["TopMetal1", 1162.96, 1550.00],
    ["TopMetal1", 1162.96, 1750.00],
    ["TopMetal1", 1162.96, 1950.00],
    ["TopMetal1", 1087.36, 150.00],
    ["TopMetal1", 1087.36, 350.00],
    ["TopMetal1", 1087.36, 550.00],
    ["TopMetal1", 1087.36, 750.00],
    ["TopMetal1", 1087.36, 950.00],
    ["TopMetal1", 1087.36, 1150.00],
    ["TopMetal1", 1087.36, 1350.00],
    ["TopMetal1", 1087.36, 1550.00],
    ["TopMetal1", 1087.36, 1750.00],
    ["TopMetal1", 1087.36, 1950.00],
    ["TopMetal1", 1011.76, 150.00],
    ["TopMetal1", 1011.76, 350.00],
    ["TopMetal1", 1011.76, 550.00],
    ["TopMetal1", 1011.76, 750.00],
    ["TopMetal1", 1011.76, 950.00],
    ["TopMetal1", 1011.76, 1150.00],
    ["TopMetal1", 1011.76, 1350.00],
    ["TopMetal1", 1011.76, 1550.00],
    ["TopMetal1", 1011.76, 1750.00],
    ["TopMetal1", 1011.76, 1950.00],
    ["TopMetal1", 936.16, 150.00],
    ["TopMetal1", 936.16, 350.00],
    ["TopMetal1", 936.16, 550.00],
    ["TopMetal1", 936.16, 750.00],
    ["TopMetal1", 936.16, 950.00],
    ["TopMetal1", 936.16, 1150.00],
    ["TopMetal1", 936.16, 1350.00],
    ["TopMetal1", 936.16, 1550.00],
    ["TopMetal1", 936.16, 1750.00],
    ["TopMetal1", 936.16, 1950.00],
    ["TopMetal1", 860.56, 150.00],
    ["TopMetal1", 860.56, 350.00],
    ["TopMetal1", 860.56, 550.00],
    ["TopMetal1", 860.56, 750.00],
    ["TopMetal1", 860.56, 950.00],
    ["TopMetal1", 860.56, 1150.00],
    ["TopMetal1", 860.56, 1350.00],
    ["TopMetal1", 860.56, 1550.00],
    ["TopMetal1", 860.56, 1750.00],
    ["TopMetal1", 860.56, 1950.00],
    ["TopMetal1", 784.96, 150.00],
    ["TopMetal1", 784.96, 350.00],
    ["TopMetal1", 784.96, 550.00],
    ["TopMetal1", 784.96, 750.00],
    ["TopMetal1", 784.96, 950.00],
    ["TopMetal1", 784.96, 1150.00],
    ["TopMetal1", 784.96, 1350.00],
    ["TopMetal1", 784.96, 1550.00],
    ["TopMetal1", 784.96, 1750.00],
    ["TopMetal1", 784.96, 1950.00],
    ["TopMetal1", 709.36, 150.00],
    ["TopMetal1", 709.36, 350.00],
    ["TopMetal1", 709.36, 550.00],
    ["TopMetal1", 709.36, 750.00],
    ["TopMetal1", 709.36, 950.00],
    ["TopMetal1", 709.36, 1150.00],
    ["TopMetal1", 709.36, 1350.00],
    ["TopMetal1", 709.36, 1550.00],
    ["TopMetal1", 709.36, 1750.00],
    ["TopMetal1", 709.36, 1950.00],
    ["TopMetal1", 633.76, 150.00],
    ["TopMetal1", 633.76, 350.00],
    ["TopMetal1", 633.76, 550.00],
    ["TopMetal1", 633.76, 750.00],
    ["TopMetal1", 633.76, 950.00],
    ["TopMetal1", 633.76, 1150.00],
    ["TopMetal1", 633.76, 1350.00],
    ["TopMetal1", 633.76, 1550.00],
    ["TopMetal1", 633.76, 1750.00],
    ["TopMetal1", 633.76, 1950.00],
    ["TopMetal1", 558.16, 150.00],
    ["TopMetal1", 558.16, 350.00],
    ["TopMetal1", 558.16, 550.00],
    ["TopMetal1", 558.16, 750.00],
    ["TopMetal1", 558.16, 950.00],
    ["TopMetal1", 558.16, 1150.00],
    ["TopMetal1", 558.16, 1350.00],
    ["TopMetal1", 558.16, 1550.00],
    ["TopMetal1", 558.16, 1750.00],
    ["TopMetal1", 558.16, 1950.00],
    ["TopMetal1", 482.56, 150.00],
    ["TopMetal1", 482.56, 350.00],
    ["TopMetal1", 482.56, 550.00],
    ["TopMetal1", 482.56, 750.00],
    ["TopMetal1", 482.56, 950.00],
    ["TopMetal1", 482.56, 1150.00],
    ["TopMetal1", 482.56, 1350.00],
    ["TopMetal1", 482.56, 1550.00],
    ["TopMetal1", 482.56, 1750.00],
    ["TopMetal1", 482.56, 1950.00],
    ["TopMetal1", 406.96, 150.00],
    ["TopMetal1", 406.96, 350.00],
    ["TopMetal1", 406.96, 550.00],
    ["TopMetal1", 406.96, 750.00],
    ["TopMetal1", 406.96, 950.00],
    ["TopMetal1", 406.96, 1150.00],
    ["TopMetal1", 406.96, 1350.00],
    ["TopMetal1", 406.96, 1550.00],
    ["TopMetal1", 406.96, 1750.00],
    ["TopMetal1", 406.96, 1950.00],
    ["TopMetal1", 331.36, 150.00],
    ["TopMetal1", 331.36, 350.00],
    ["TopMetal1", 331.36, 550.00],
    ["TopMetal1", 331.36, 750.00],
    ["TopMetal1", 331.36, 950.00],
    ["TopMetal1", 331.36, 1150.00],
    ["TopMetal1", 331.36, 1350.00],
    ["TopMetal1", 331.36, 1550.00],
    ["TopMetal1", 331.36, 1750.00],
    ["TopMetal1", 331.36, 1950.00],
    ["TopMetal1", 255.76, 150.00],
    ["TopMetal1", 255.76, 350.00],
    ["TopMetal1", 255.76, 550.00],
    ["TopMetal1", 255.76, 750.00],
    ["TopMetal1", 255.76, 950.00],
    ["TopMetal1", 255.76, 1150.00],
    ["TopMetal1", 255.76, 1350.00],
    ["TopMetal1", 255.76, 1550.00],
    ["TopMetal1", 255.76, 1750.00],
    ["TopMetal1", 255.76, 1950.00],
    ["TopMetal1", 180.16, 150.00],
    ["TopMetal1", 180.16, 350.00],
    ["TopMetal1", 180.16, 550.00],
    ["TopMetal1", 180.16, 750.00],
    ["TopMetal1", 180.16, 950.00],
    ["TopMetal1", 180.16, 1150.00],
    ["TopMetal1", 180.16, 1350.00],
    ["TopMetal1", 180.16, 1550.00],
    ["TopMetal1", 180.16, 1750.00],
    ["TopMetal1", 180.16, 1950.00],
    ["TopMetal1", 104.56, 150.00],
    ["TopMetal1", 104.56, 350.00],
    ["TopMetal1", 104.56, 550.00],
    ["TopMetal1", 104.56, 750.00],
    ["TopMetal1", 104.56, 950.00],
    ["TopMetal1", 104.56, 1150.00],
    ["TopMetal1", 104.56, 1350.00],
    ["TopMetal1", 104.56, 1550.00],
    ["TopMetal1", 104.56, 1750.00],
    ["TopMetal1", 104.56, 1950.00],
    ["TopMetal1", 28.96, 150.00],
    ["TopMetal1", 28.96, 350.00],
    ["TopMetal1", 28.96, 550.00],
    ["TopMetal1", 28.96, 750.00],
    ["TopMetal1", 28.96, 950.00],
    ["TopMetal1", 28.96, 1150.00],
    ["TopMetal1", 28.96, 1350.00],
    ["TopMetal1", 28.96, 1550.00],
    ["TopMetal1", 28.96, 1750.00],
    ["TopMetal1", 28.96, 1950.00],
]
