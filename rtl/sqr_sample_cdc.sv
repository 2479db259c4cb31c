module sqr_sample_cdc (
  input  logic        write_clock,
  input  logic        write_reset_n,
  input  logic        write_valid,
  input  logic [63:0] write_data,
  input  logic        read_clock,
  input  logic        read_reset_n,
  input  logic        index_reset_n,
  output logic        read_valid,
  output logic [63:0] read_data,
  output logic [31:0] sample_index
);

  logic [3:0][63:0] entries;
  logic [1:0]       write_gray;
  logic [1:0]       write_gray_synced;
  logic [1:0]       read_gray;
  logic             pop;
  logic             popped;
  logic             indexed;

  // write side
  always_ff @(posedge write_clock) begin
    if (write_valid) begin
      entries[{write_gray[1], ^write_gray}] <= write_data;
    end
  end

  always_ff @(posedge write_clock or negedge write_reset_n) begin
    if (!write_reset_n) begin
      write_gray <= '0;
    end else if (write_valid) begin
      write_gray <= {write_gray[0], ~write_gray[1]};
    end
  end

  sqr_sync #(.WIDTH(2), .STAGES(2)) u_write_sync (
    .clock(read_clock),
    .reset_n(read_reset_n),
    .data_in(write_gray),
    .data_out(write_gray_synced)
  );

  // read side
  assign pop = read_gray != write_gray_synced;

  always_ff @(posedge read_clock or negedge read_reset_n) begin
    if (!read_reset_n) begin
      read_gray <= '0;
      popped <= 1'b0;
    end else begin
      popped <= pop;
      if (pop) begin
        read_gray <= {read_gray[0], ~read_gray[1]};
      end
    end
  end

  // presented a cycle after the pop, from the core reset's domain, so a
  // read-side reset that lands on the pop edge drops the set before it is
  // shown or counted, including a pop decided on a pointer that reset cleared
  always_ff @(posedge read_clock or negedge index_reset_n) begin
    if (!index_reset_n) begin
      read_data <= '0;
      read_valid <= 1'b0;
      indexed <= 1'b0;
      sample_index <= '0;
    end else begin
      read_valid <= popped;
      if (pop) begin
        read_data <= entries[{read_gray[1], ^read_gray}];
      end
      if (popped) begin
        indexed <= 1'b1;
        sample_index <= indexed ? sample_index + 1'b1 : '0;
      end
    end
  end

endmodule
