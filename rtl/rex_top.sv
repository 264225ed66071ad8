// Bayburt-REX top level
module rex_top (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         ring_clk,
  input  logic         ring_rst_n,

  input  logic [127:0] s_axis_tdata,
  input  logic [15:0]  s_axis_tkeep,
  input  logic [2:0]   s_axis_tdest,
  input  logic         s_axis_tuser,
  input  logic         s_axis_tlast,
  input  logic         s_axis_tvalid,
  output logic         s_axis_tready,
  output logic [5:0]   s_axis_credit,

  output logic [63:0]  m_axis_tdata,
  output logic [2:0]   m_axis_tid,
  output logic         m_axis_tlast,
  output logic         m_axis_tvalid,
  input  logic         m_axis_tready,

  input  logic [15:0]  ring_in_data,
  input  logic         ring_in_valid,
  output logic         ring_in_ready,
  output logic [15:0]  ring_out_data,
  output logic         ring_out_valid,

  input  logic         scan_en,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out
);

  localparam int TILES = rex_pkg::TILES;
  localparam int COLUMNS = TILES / 2;

  logic core_rst_n;
  logic core_rst;
  logic ring_rst_n_sync;
  logic ring_rst;

  logic [COLUMNS:0]              beat_valid;
  logic [COLUMNS:0][2:0]         beat_tile;
  logic [COLUMNS:0][145:0]       beat_data;
  logic [COLUMNS:0][TILES-1:0]   credit;
  logic [COLUMNS:0][TILES-1:0]   lane_valid;
  logic [COLUMNS:0][TILES-1:0][67:0] lane_data;
  logic [COLUMNS:0][TILES-1:0]   lane_ready;

  logic [TILES-1:0]              feed_valid;
  logic [TILES-1:0]              feed_ready;
  logic [TILES-1:0][7:0]         feed_byte;
  logic [TILES-1:0]              feed_first;
  logic [TILES-1:0]              feed_last;
  logic [TILES-1:0]              feed_null;
  logic [TILES-1:0]              feed_image;
  logic [TILES-1:0]              rec_valid;
  logic [TILES-1:0]              rec_ready;
  logic [TILES-1:0][63:0]        rec_data;
  logic [TILES-1:0]              rec_last;

  logic [TILES:0][15:0]          chain_data;
  logic [TILES:0]                chain_valid;
  logic [TILES-1:0][15:0]        tile_scan_in;
  logic [TILES-1:0][15:0]        tile_scan_out;

  // Synchronize the resets beside each clock's entry
  rex_reset_sync u_core_reset (
    .clk      (clk),
    .rst_n_in (rst_n),
    .rst_n_out(core_rst_n),
    .rst_out  (core_rst)
  );

  rex_reset_sync u_ring_reset (
    .clk      (ring_clk),
    .rst_n_in (ring_rst_n),
    .rst_n_out(ring_rst_n_sync),
    .rst_out  (ring_rst)
  );

  // Take the input stream on the west edge
  rex_input_stage u_input (
    .clk          (clk),
    .rst          (core_rst),
    .s_axis_tdata (s_axis_tdata),
    .s_axis_tkeep (s_axis_tkeep),
    .s_axis_tdest (s_axis_tdest),
    .s_axis_tuser (s_axis_tuser),
    .s_axis_tlast (s_axis_tlast),
    .s_axis_tvalid(s_axis_tvalid),
    .s_axis_tready(s_axis_tready),
    .s_axis_credit(s_axis_credit),
    .beat_valid   (beat_valid[0]),
    .beat_tile    (beat_tile[0]),
    .beat_data    (beat_data[0]),
    .credit_in    (credit[0])
  );

  // Tie off the spine's west end and the credits' east end
  assign lane_valid[0] = '0;
  assign lane_data[0] = '0;
  assign credit[COLUMNS] = '0;

  // Connect the hubs along the spine, west to east

  for (genvar c = 0; c < COLUMNS; c++) begin : gen_hub
    rex_hub #(
      .COLUMN(c)
    ) u_hub (
      .clk           (clk),
      .rst           (core_rst),
      .scan_en       (scan_en),
      .beat_valid_in (beat_valid[c]),
      .beat_tile_in  (beat_tile[c]),
      .beat_data_in  (beat_data[c]),
      .beat_valid_out(beat_valid[c+1]),
      .beat_tile_out (beat_tile[c+1]),
      .beat_data_out (beat_data[c+1]),
      .credit_in     (credit[c+1]),
      .credit_out    (credit[c]),
      .lane_valid_in (lane_valid[c]),
      .lane_data_in  (lane_data[c]),
      .lane_ready_in (lane_ready[c]),
      .lane_valid_out(lane_valid[c+1]),
      .lane_data_out (lane_data[c+1]),
      .lane_ready_out(lane_ready[c+1]),
      .feed_valid    (feed_valid[2*c +: 2]),
      .feed_ready    (feed_ready[2*c +: 2]),
      .feed_byte     (feed_byte[2*c +: 2]),
      .feed_first    (feed_first[2*c +: 2]),
      .feed_last     (feed_last[2*c +: 2]),
      .feed_null     (feed_null[2*c +: 2]),
      .feed_image    (feed_image[2*c +: 2]),
      .rec_valid     (rec_valid[2*c +: 2]),
      .rec_ready     (rec_ready[2*c +: 2]),
      .rec_data      (rec_data[2*c +: 2]),
      .rec_last      (rec_last[2*c +: 2])
    );
  end

  // Send the output stream from the east edge
  rex_output_stage u_output (
    .clk          (clk),
    .rst          (core_rst),
    .scan_en      (scan_en),
    .lane_valid   (lane_valid[COLUMNS]),
    .lane_data    (lane_data[COLUMNS]),
    .lane_ready   (lane_ready[COLUMNS]),
    .m_axis_tdata (m_axis_tdata),
    .m_axis_tid   (m_axis_tid),
    .m_axis_tlast (m_axis_tlast),
    .m_axis_tvalid(m_axis_tvalid),
    .m_axis_tready(m_axis_tready)
  );

  // Run the configuration ring from the master through tiles 0 to 5
  rex_ring_master u_ring_master (
    .ring_clk       (ring_clk),
    .ring_rst       (ring_rst),
    .core_rst       (core_rst),
    .ring_in_data   (ring_in_data),
    .ring_in_valid  (ring_in_valid),
    .ring_in_ready  (ring_in_ready),
    .ring_out_data  (ring_out_data),
    .ring_out_valid (ring_out_valid),
    .chain_out_data (chain_data[0]),
    .chain_out_valid(chain_valid[0]),
    .chain_in_data  (chain_data[TILES]),
    .chain_in_valid (chain_valid[TILES])
  );

  // Chain the tiles' scan segments from tile 0 to tile 5. The layout puts
  // the top's own segment after tile 5 and ends each chain on scan_out.
  assign tile_scan_in[0] = scan_in;
  assign tile_scan_in[TILES-1:1] = tile_scan_out[TILES-2:0];
  assign scan_out = '0;

  // Instantiate the tiles, north row even and south row odd
  rex_tile u_tile0 (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .ring_clk      (ring_clk),
    .ring_rst_n    (ring_rst_n_sync),
    .feed_valid    (feed_valid[0]),
    .feed_ready    (feed_ready[0]),
    .feed_byte     (feed_byte[0]),
    .feed_first    (feed_first[0]),
    .feed_last     (feed_last[0]),
    .feed_null     (feed_null[0]),
    .feed_image    (feed_image[0]),
    .rec_valid     (rec_valid[0]),
    .rec_ready     (rec_ready[0]),
    .rec_data      (rec_data[0]),
    .rec_last      (rec_last[0]),
    .ring_in_data  (chain_data[0]),
    .ring_in_valid (chain_valid[0]),
    .ring_out_data (chain_data[1]),
    .ring_out_valid(chain_valid[1]),
    .scan_en       (scan_en),
    .scan_in       (tile_scan_in[0]),
    .scan_out      (tile_scan_out[0])
  );

  rex_tile u_tile1 (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .ring_clk      (ring_clk),
    .ring_rst_n    (ring_rst_n_sync),
    .feed_valid    (feed_valid[1]),
    .feed_ready    (feed_ready[1]),
    .feed_byte     (feed_byte[1]),
    .feed_first    (feed_first[1]),
    .feed_last     (feed_last[1]),
    .feed_null     (feed_null[1]),
    .feed_image    (feed_image[1]),
    .rec_valid     (rec_valid[1]),
    .rec_ready     (rec_ready[1]),
    .rec_data      (rec_data[1]),
    .rec_last      (rec_last[1]),
    .ring_in_data  (chain_data[1]),
    .ring_in_valid (chain_valid[1]),
    .ring_out_data (chain_data[2]),
    .ring_out_valid(chain_valid[2]),
    .scan_en       (scan_en),
    .scan_in       (tile_scan_in[1]),
    .scan_out      (tile_scan_out[1])
  );

  rex_tile u_tile2 (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .ring_clk      (ring_clk),
    .ring_rst_n    (ring_rst_n_sync),
    .feed_valid    (feed_valid[2]),
    .feed_ready    (feed_ready[2]),
    .feed_byte     (feed_byte[2]),
    .feed_first    (feed_first[2]),
    .feed_last     (feed_last[2]),
    .feed_null     (feed_null[2]),
    .feed_image    (feed_image[2]),
    .rec_valid     (rec_valid[2]),
    .rec_ready     (rec_ready[2]),
    .rec_data      (rec_data[2]),
    .rec_last      (rec_last[2]),
    .ring_in_data  (chain_data[2]),
    .ring_in_valid (chain_valid[2]),
    .ring_out_data (chain_data[3]),
    .ring_out_valid(chain_valid[3]),
    .scan_en       (scan_en),
    .scan_in       (tile_scan_in[2]),
    .scan_out      (tile_scan_out[2])
  );

  rex_tile u_tile3 (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .ring_clk      (ring_clk),
    .ring_rst_n    (ring_rst_n_sync),
    .feed_valid    (feed_valid[3]),
    .feed_ready    (feed_ready[3]),
    .feed_byte     (feed_byte[3]),
    .feed_first    (feed_first[3]),
    .feed_last     (feed_last[3]),
    .feed_null     (feed_null[3]),
    .feed_image    (feed_image[3]),
    .rec_valid     (rec_valid[3]),
    .rec_ready     (rec_ready[3]),
    .rec_data      (rec_data[3]),
    .rec_last      (rec_last[3]),
    .ring_in_data  (chain_data[3]),
    .ring_in_valid (chain_valid[3]),
    .ring_out_data (chain_data[4]),
    .ring_out_valid(chain_valid[4]),
    .scan_en       (scan_en),
    .scan_in       (tile_scan_in[3]),
    .scan_out      (tile_scan_out[3])
  );

  rex_tile u_tile4 (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .ring_clk      (ring_clk),
    .ring_rst_n    (ring_rst_n_sync),
    .feed_valid    (feed_valid[4]),
    .feed_ready    (feed_ready[4]),
    .feed_byte     (feed_byte[4]),
    .feed_first    (feed_first[4]),
    .feed_last     (feed_last[4]),
    .feed_null     (feed_null[4]),
    .feed_image    (feed_image[4]),
    .rec_valid     (rec_valid[4]),
    .rec_ready     (rec_ready[4]),
    .rec_data      (rec_data[4]),
    .rec_last      (rec_last[4]),
    .ring_in_data  (chain_data[4]),
    .ring_in_valid (chain_valid[4]),
    .ring_out_data (chain_data[5]),
    .ring_out_valid(chain_valid[5]),
    .scan_en       (scan_en),
    .scan_in       (tile_scan_in[4]),
    .scan_out      (tile_scan_out[4])
  );

  rex_tile u_tile5 (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .ring_clk      (ring_clk),
    .ring_rst_n    (ring_rst_n_sync),
    .feed_valid    (feed_valid[5]),
    .feed_ready    (feed_ready[5]),
    .feed_byte     (feed_byte[5]),
    .feed_first    (feed_first[5]),
    .feed_last     (feed_last[5]),
    .feed_null     (feed_null[5]),
    .feed_image    (feed_image[5]),
    .rec_valid     (rec_valid[5]),
    .rec_ready     (rec_ready[5]),
    .rec_data      (rec_data[5]),
    .rec_last      (rec_last[5]),
    .ring_in_data  (chain_data[5]),
    .ring_in_valid (chain_valid[5]),
    .ring_out_data (chain_data[6]),
    .ring_out_valid(chain_valid[6]),
    .scan_en       (scan_en),
    .scan_in       (tile_scan_in[5]),
    .scan_out      (tile_scan_out[5])
  );

endmodule
