// Output stream stage
module rex_output_stage (
  input  logic                            clk,
  input  logic                            rst,
  input  logic                            scan_en,

  input  logic [rex_pkg::TILES-1:0]       lane_valid,
  input  logic [rex_pkg::TILES-1:0][67:0] lane_data,
  output logic [rex_pkg::TILES-1:0]       lane_ready,

  output logic [63:0]                     m_axis_tdata,
  output logic [2:0]                      m_axis_tid,
  output logic                            m_axis_tlast,
  output logic                            m_axis_tvalid,
  input  logic                            m_axis_tready
);

  localparam int TILES = rex_pkg::TILES;

  logic [TILES-1:0] after_last_q;
  logic             main_valid_q;
  logic             spare_valid_q;
  logic [67:0]      main_q;
  logic [67:0]      spare_q;

  logic [TILES-1:0] later_valid;
  logic [TILES-1:0] candidates;
  logic [TILES-1:0] grant;
  logic [TILES-1:0] grant_above;
  logic [67:0]      selected;
  logic             take;
  logic             drain;
  logic             main_clk;
  logic             spare_clk;

  // Serve the lanes after the last one granted first, then wrap around
  assign later_valid = lane_valid & after_last_q;
  assign candidates = (later_valid != '0) ? later_valid : lane_valid;

  always_comb begin
    grant = '0;
    for (int lane = TILES - 1; lane >= 0; lane--) begin
      if (candidates[lane]) begin
        grant = TILES'(1) << lane;
      end
    end
  end

  // Mark the lanes above the grant, which come first next time
  always_comb begin
    grant_above = '0;
    for (int lane = 1; lane < TILES; lane++) begin
      grant_above[lane] = grant_above[lane-1] | grant[lane-1];
    end
  end

  // Select the granted lane's record
  always_comb begin
    selected = '0;
    for (int lane = 0; lane < TILES; lane++) begin
      selected = selected | (lane_data[lane] & {68{grant[lane]}});
    end
  end

  // Take one record a cycle while the spare register is free
  assign take = ~spare_valid_q & (lane_valid != '0);
  assign lane_ready = grant & {TILES{~spare_valid_q}};

  always_ff @(posedge clk) begin
    if (rst) begin
      after_last_q <= '0;
    end else if (take) begin
      after_last_q <= grant_above;
    end
  end

  // Hold the port until accepted, with a spare register behind it. Both
  // registers load through clock gates, so the late m_axis_tready drives one
  // gate and two flip-flops rather than every data bit.
  assign drain = ~main_valid_q | m_axis_tready;

  always_ff @(posedge clk) begin
    if (rst) begin
      main_valid_q <= 1'b0;
      spare_valid_q <= 1'b0;
    end else if (drain) begin
      main_valid_q <= spare_valid_q | take;
      spare_valid_q <= 1'b0;
    end else if (take) begin
      spare_valid_q <= 1'b1;
    end
  end

  rex_clock_gate u_main_gate (
    .clk        (clk),
    .enable     (drain),
    .test_enable(scan_en),
    .gated_clk  (main_clk)
  );

  rex_clock_gate u_spare_gate (
    .clk        (clk),
    .enable     (~spare_valid_q),
    .test_enable(scan_en),
    .gated_clk  (spare_clk)
  );

  always_ff @(posedge main_clk) begin
    main_q <= spare_valid_q ? spare_q : selected;
  end

  always_ff @(posedge spare_clk) begin
    spare_q <= selected;
  end

  assign m_axis_tvalid = main_valid_q;
  assign m_axis_tdata = main_q[63:0];
  assign m_axis_tid = main_q[66:64];
  assign m_axis_tlast = main_q[67];

endmodule
