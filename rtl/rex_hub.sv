// Hub of one tile column
module rex_hub #(
  parameter int COLUMN = 0
) (
  input  logic                                  clk,
  input  logic                                  rst,
  input  logic                                  scan_en,

  input  logic                                  beat_valid_in,
  input  logic [2:0]                            beat_tile_in,
  input  logic [145:0]                          beat_data_in,
  output logic                                  beat_valid_out,
  output logic [2:0]                            beat_tile_out,
  output logic [145:0]                          beat_data_out,

  input  logic [rex_pkg::TILES-1:0]             credit_in,
  output logic [rex_pkg::TILES-1:0]             credit_out,

  input  logic [rex_pkg::TILES-1:0]             lane_valid_in,
  input  logic [rex_pkg::TILES-1:0][67:0]       lane_data_in,
  output logic [rex_pkg::TILES-1:0]             lane_ready_in,
  output logic [rex_pkg::TILES-1:0]             lane_valid_out,
  output logic [rex_pkg::TILES-1:0][67:0]       lane_data_out,
  input  logic [rex_pkg::TILES-1:0]             lane_ready_out,

  output logic [1:0]                            feed_valid,
  input  logic [1:0]                            feed_ready,
  output logic [1:0][7:0]                       feed_byte,
  output logic [1:0]                            feed_first,
  output logic [1:0]                            feed_last,
  output logic [1:0]                            feed_null,
  output logic [1:0]                            feed_image,

  input  logic [1:0]                            rec_valid,
  output logic [1:0]                            rec_ready,
  input  logic [1:0][63:0]                      rec_data,
  input  logic [1:0]                            rec_last
);

  localparam int TILES = rex_pkg::TILES;
  localparam int LAST_COLUMN = TILES / 2 - 1;
  localparam int FIRST_LOCAL = 2 * COLUMN;

  logic [1:0] pop;

  // Feed each tile of the column, north (0) and south (1)
  for (genvar row = 0; row < 2; row++) begin : gen_row
    logic         write;
    logic         head_valid;
    logic [145:0] head_data;

    assign write = beat_valid_in & (beat_tile_in == 3'(FIRST_LOCAL + row));

    rex_feed_fifo u_fifo (
      .clk       (clk),
      .rst       (rst),
      .scan_en   (scan_en),
      .write     (write),
      .write_data(beat_data_in),
      .pop       (pop[row]),
      .head_valid(head_valid),
      .head_data (head_data)
    );

    rex_serializer u_serializer (
      .clk       (clk),
      .rst       (rst),
      .head_valid(head_valid),
      .head_data (head_data),
      .pop       (pop[row]),
      .feed_valid(feed_valid[row]),
      .feed_ready(feed_ready[row]),
      .feed_byte (feed_byte[row]),
      .feed_first(feed_first[row]),
      .feed_last (feed_last[row]),
      .feed_null (feed_null[row]),
      .feed_image(feed_image[row])
    );
  end

  // Pass every beat east, where each hub takes only its own tiles' beats
  if (COLUMN < LAST_COLUMN) begin : gen_forward
    logic         valid_q;
    logic [2:0]   tile_q;
    logic [145:0] data_q;

    always_ff @(posedge clk) begin
      tile_q <= beat_tile_in;
      data_q <= beat_data_in;
    end

    always_ff @(posedge clk) begin
      if (rst) begin
        valid_q <= 1'b0;
      end else begin
        valid_q <= beat_valid_in;
      end
    end

    assign beat_valid_out = valid_q;
    assign beat_tile_out = tile_q;
    assign beat_data_out = data_q;
  end else begin : gen_no_forward
    assign beat_valid_out = 1'b0;
    assign beat_tile_out = '0;
    assign beat_data_out = '0;
  end

  // Carry credit pulses west, adding those of the local FIFOs
  for (genvar tile = 0; tile < TILES; tile++) begin : gen_credit
    if (tile < FIRST_LOCAL) begin : gen_none
      assign credit_out[tile] = 1'b0;
    end else begin : gen_stage
      logic pulse;
      logic pulse_q;

      if (tile < FIRST_LOCAL + 2) begin : gen_local
        assign pulse = pop[tile - FIRST_LOCAL];
      end else begin : gen_east
        assign pulse = credit_in[tile];
      end

      always_ff @(posedge clk) begin
        if (rst) begin
          pulse_q <= 1'b0;
        end else begin
          pulse_q <= pulse;
        end
      end

      assign credit_out[tile] = pulse_q;
    end
  end

  // Stage each record lane that leaves this hub in two registers. Only the
  // record body and trailer flag are stored, because a lane's tile number is
  // fixed.
  for (genvar lane = 0; lane < TILES; lane++) begin : gen_lane
    if (lane < FIRST_LOCAL + 2) begin : gen_stage
      logic        in_valid;
      logic [61:0] in_data;
      logic        ready;
      logic        accept;
      logic        drain;
      logic        main_valid_q;
      logic        spare_valid_q;
      logic [61:0] main_q;
      logic [61:0] spare_q;

      // Take the lane from the local tile or from the west
      if (lane < FIRST_LOCAL) begin : gen_through
        assign in_valid = lane_valid_in[lane];
        assign in_data = {lane_data_in[lane][67], lane_data_in[lane][60:0]};
        assign lane_ready_in[lane] = ready;
      end else begin : gen_local
        assign in_valid = rec_valid[lane - FIRST_LOCAL];
        assign in_data = {rec_last[lane - FIRST_LOCAL], rec_data[lane - FIRST_LOCAL][60:0]};
        assign rec_ready[lane - FIRST_LOCAL] = ready;
        assign lane_ready_in[lane] = 1'b0;
      end

      // Fill the main register, and the spare only while the main one waits
      assign ready = ~spare_valid_q;
      assign accept = in_valid & ready;
      assign drain = ~main_valid_q | lane_ready_out[lane];

      always_ff @(posedge clk) begin
        if (rst) begin
          main_valid_q <= 1'b0;
          spare_valid_q <= 1'b0;
        end else if (drain) begin
          main_valid_q <= spare_valid_q | accept;
          spare_valid_q <= 1'b0;
        end else if (accept) begin
          spare_valid_q <= 1'b1;
        end
      end

      always_ff @(posedge clk) begin
        if (drain) begin
          main_q <= spare_valid_q ? spare_q : in_data;
        end
      end

      always_ff @(posedge clk) begin
        if (ready) begin
          spare_q <= in_data;
        end
      end

      // Put the tile number into the record and beside it
      assign lane_valid_out[lane] = main_valid_q;
      assign lane_data_out[lane] = {main_q[61], 3'(lane), 3'(lane), main_q[60:0]};
    end else begin : gen_none
      assign lane_ready_in[lane] = 1'b0;
      assign lane_valid_out[lane] = 1'b0;
      assign lane_data_out[lane] = '0;
    end
  end

endmodule
