// Input stream stage
module rex_input_stage (
  input  logic                               clk,
  input  logic                               rst,

  input  logic [127:0]                       s_axis_tdata,
  input  logic [15:0]                        s_axis_tkeep,
  input  logic [2:0]                         s_axis_tdest,
  input  logic                               s_axis_tuser,
  input  logic                               s_axis_tlast,
  input  logic                               s_axis_tvalid,
  output logic                               s_axis_tready,
  output logic [rex_pkg::TILES-1:0]          s_axis_credit,

  output logic                               beat_valid,
  output logic [2:0]                         beat_tile,
  output logic [145:0]                       beat_data,
  input  logic [rex_pkg::TILES-1:0]          credit_in
);

  localparam int TILES = rex_pkg::TILES;
  localparam int DEPTH = rex_pkg::FEED_FIFO_DEPTH;
  localparam int BEAT_BITS = 146;
  localparam int ENTRY_BITS = BEAT_BITS + 3;

  logic                  ready_q;
  logic                  port_valid_q;
  logic [ENTRY_BITS-1:0] port_entry_q;
  logic [ENTRY_BITS-1:0] hold_q [2];
  logic [1:0]            hold_count_q;
  logic                  hold_read_q;
  logic                  hold_write_q;
  logic [3:0]            free_q [TILES];
  logic [TILES-1:0]      credit_q;
  logic                  dispatch_valid_q;
  logic [ENTRY_BITS-1:0] dispatch_entry_q;

  logic                  head_from_hold;
  logic                  head_valid;
  logic [ENTRY_BITS-1:0] head_entry;
  logic [2:0]            head_tile;
  logic                  head_drop;
  logic [7:0]            tile_has_room;
  logic                  head_has_room;
  logic                  consume;
  logic                  send;
  logic                  push;
  logic                  pop;
  logic [1:0]            hold_count_next;
  logic                  ready_next;

  // Capture the port every cycle
  always_ff @(posedge clk) begin
    port_entry_q <= {s_axis_tdest, s_axis_tlast, s_axis_tuser, s_axis_tkeep, s_axis_tdata};
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      port_valid_q <= 1'b0;
    end else begin
      port_valid_q <= s_axis_tvalid & ready_q;
    end
  end

  // Select the oldest beat
  assign head_from_hold = hold_count_q != 2'd0;
  assign head_valid = head_from_hold | port_valid_q;
  assign head_entry = head_from_hold ? hold_q[hold_read_q] : port_entry_q;
  assign head_tile = head_entry[ENTRY_BITS-1 -: 3];
  assign head_drop = head_tile[2] & head_tile[1];

  // Check room in the head beat's feed FIFO, never for tdest 6 and 7
  always_comb begin
    tile_has_room = '0;
    for (int tile = 0; tile < TILES; tile++) begin
      tile_has_room[tile] = free_q[tile] != 4'd0;
    end
  end

  assign head_has_room = tile_has_room[head_tile];
  assign consume = head_valid & (head_drop | head_has_room);
  assign send = head_valid & head_has_room;

  // Park the port beat when it does not leave this cycle
  assign push = port_valid_q & (head_from_hold | ~consume);
  assign pop = head_from_hold & consume;
  assign hold_count_next = hold_count_q + {1'b0, push} - {1'b0, pop};

  // Keep room for the port beat and for one more beat in flight. A beat
  // accepted this cycle is counted through ready_q, because the port's valid
  // is not used before its register.
  assign ready_next = (hold_count_next == 2'd0) | ((hold_count_next == 2'd1) & ~ready_q);

  always_ff @(posedge clk) begin
    if (rst) begin
      ready_q <= 1'b0;
      hold_count_q <= 2'd0;
      hold_read_q <= 1'b0;
      hold_write_q <= 1'b0;
    end else begin
      ready_q <= ready_next;
      hold_count_q <= hold_count_next;
      hold_read_q <= hold_read_q ^ pop;
      hold_write_q <= hold_write_q ^ push;
    end
  end

  // Load the entry under the write pointer whenever it is free, so the wide
  // enable comes from registers and not from the dispatch decision
  always_ff @(posedge clk) begin
    if (hold_count_q != 2'd2) begin
      hold_q[hold_write_q] <= port_entry_q;
    end
  end

  // Count free entries of each feed FIFO, beats in flight included. Both
  // neighbours of each count are formed ahead, so the late send only selects.
  always_ff @(posedge clk) begin
    for (int tile = 0; tile < TILES; tile++) begin
      if (rst) begin
        free_q[tile] <= 4'(DEPTH);
      end else if (send & (head_tile == 3'(tile))) begin
        free_q[tile] <= credit_q[tile] ? free_q[tile] : free_q[tile] - 4'd1;
      end else if (credit_q[tile]) begin
        free_q[tile] <= free_q[tile] + 4'd1;
      end
    end
  end

  // Register the dispatched beat toward the hubs
  always_ff @(posedge clk) begin
    dispatch_entry_q <= head_entry;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      dispatch_valid_q <= 1'b0;
    end else begin
      dispatch_valid_q <= send;
    end
  end

  // Register returning credits at the port
  always_ff @(posedge clk) begin
    if (rst) begin
      credit_q <= '0;
    end else begin
      credit_q <= credit_in;
    end
  end

  assign s_axis_tready = ready_q;
  assign s_axis_credit = credit_q;
  assign beat_valid = dispatch_valid_q;
  assign beat_tile = dispatch_entry_q[ENTRY_BITS-1 -: 3];
  assign beat_data = dispatch_entry_q[BEAT_BITS-1:0];

endmodule
