# notch obstructions
# The L-shaped die gives every layer an obstruction over the notch, marked as the system's own. The final
# report deletes every obstruction before it writes the DEF and stops on those, so they are released first.
foreach obstruction [[ord::get_db_block] getObstructions] {
    $obstruction setIsSystemReserved 0
}
