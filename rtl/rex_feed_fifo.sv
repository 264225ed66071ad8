// Feed FIFO of one tile
module rex_feed_fifo (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,

  input  logic         write,
  input  logic [145:0] write_data,

  input  logic         pop,
  output logic         head_valid,
  output logic [145:0] head_data
);

  localparam int DEPTH = rex_pkg::FEED_FIFO_DEPTH;
  localparam int WIDTH = 146;
  localparam int DATA_BITS = 128;
  localparam int CONTROL_BITS = WIDTH - DATA_BITS;

  logic [DEPTH-1:0]        write_select_q;
  logic [DEPTH-1:0]        read_select_q;
  logic [DEPTH-1:0]        next_select_q;
  logic [DEPTH-1:0]        occupied_q;
  logic [CONTROL_BITS-1:0] head_control_q;
  logic [DEPTH-1:0]        entry_clk;
  logic [WIDTH-1:0]        entry_data [DEPTH];
  logic [DATA_BITS-1:0]    head_bytes;
  logic [CONTROL_BITS-1:0] next_control;
  logic                    next_occupied;

  // Gate each entry's clock, so the storage needs no hold multiplexer
  for (genvar entry = 0; entry < DEPTH; entry++) begin : gen_entry
    logic [WIDTH-1:0] data_q;

    rex_clock_gate u_gate (
      .clk        (clk),
      .enable     (write & write_select_q[entry]),
      .test_enable(scan_en),
      .gated_clk  (entry_clk[entry])
    );

    always_ff @(posedge entry_clk[entry]) begin
      data_q <= write_data;
    end

    assign entry_data[entry] = data_q;
  end

  // Advance the one-hot pointers
  always_ff @(posedge clk) begin
    if (rst) begin
      write_select_q <= DEPTH'(1);
      read_select_q <= DEPTH'(1);
      next_select_q <= DEPTH'(2);
      occupied_q <= '0;
    end else begin
      if (write) begin
        write_select_q <= {write_select_q[DEPTH-2:0], write_select_q[DEPTH-1]};
      end
      if (pop) begin
        read_select_q <= {read_select_q[DEPTH-2:0], read_select_q[DEPTH-1]};
        next_select_q <= {next_select_q[DEPTH-2:0], next_select_q[DEPTH-1]};
      end
      occupied_q <= (occupied_q | (write_select_q & {DEPTH{write}})) & ~(read_select_q & {DEPTH{pop}});
    end
  end

  // Read the bytes of the head entry
  always_comb begin
    head_bytes = '0;
    for (int entry = 0; entry < DEPTH; entry++) begin
      head_bytes = head_bytes | (entry_data[entry][DATA_BITS-1:0] & {DATA_BITS{read_select_q[entry]}});
    end
  end

  // Keep the head's keep, image and last bits in a register, because the
  // serializer's lane selection and pop decision wait for them. The next
  // head comes from the entry after the head, or from the write port when
  // that entry is being written now.
  always_comb begin
    next_control = '0;
    for (int entry = 0; entry < DEPTH; entry++) begin
      next_control = next_control | (entry_data[entry][WIDTH-1:DATA_BITS] & {CONTROL_BITS{next_select_q[entry]}});
    end
  end

  assign next_occupied = |(occupied_q & next_select_q);

  always_ff @(posedge clk) begin
    if (pop) begin
      head_control_q <= next_occupied ? next_control : write_data[WIDTH-1:DATA_BITS];
    end else if (~head_valid) begin
      head_control_q <= write_data[WIDTH-1:DATA_BITS];
    end
  end

  // Flag the head, which is occupied whenever any entry is, because entries
  // fill in pointer order
  assign head_valid = |occupied_q;
  assign head_data = {head_control_q, head_bytes};

endmodule
