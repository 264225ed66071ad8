// Configuration ring master
module rex_ring_master
  import rex_pkg::*;
(
  input  logic        ring_clk,
  input  logic        ring_rst,
  input  logic        core_rst,
  input  logic [15:0] ring_in_data,
  input  logic        ring_in_valid,
  output logic        ring_in_ready,
  output logic [15:0] ring_out_data,
  output logic        ring_out_valid,
  output logic [15:0] chain_out_data,
  output logic        chain_out_valid,
  input  logic [15:0] chain_in_data,
  input  logic        chain_in_valid
);

  // Hold ready low for 8 cycles after either reset, because the tiles register
  // both resets twice more and the nodes' synchronizers must settle.
  localparam logic [3:0] HOLDOFF_CYCLES = 4'd8;

  typedef enum logic [2:0] {
    IDLE,
    LAUNCH,
    SEND,
    WAIT_HEADER,
    WAIT_DATA,
    LOCAL,
    FINISH
  } state_t;

  state_t state_q;
  state_t state_next;
  logic ready_q;
  logic phase_q;
  logic [3:0] holdoff_q;
  logic core_rst_sync;

  logic [15:0] header_q;
  logic [15:0] data_q;
  logic [15:0] chain_data_q;
  logic chain_valid_q;
  logic [15:0] out_data_q;
  logic out_valid_q;
  logic [15:0] link_data_q;
  logic link_valid_q;

  // see the core reset in the ring domain
  rex_sync #(
    .WIDTH(1)
  ) u_core_reset_sync (
    .clk     (ring_clk),
    .rst     (ring_rst),
    .data_in (core_rst),
    .data_out(core_rst_sync)
  );

  // take host words
  logic accept;
  logic command_accepted;

  assign accept = ring_in_valid && ready_q;
  assign command_accepted = accept && phase_q;

  always_ff @(posedge ring_clk) begin
    if (accept && !phase_q) begin
      header_q <= ring_in_data;
    end
    if (command_accepted) begin
      data_q <= ring_in_data;
    end
  end

  // register the chain input
  always_ff @(posedge ring_clk) begin
    if (ring_rst) begin
      chain_valid_q <= 1'b0;
    end else begin
      chain_valid_q <= chain_in_valid;
    end
  end

  always_ff @(posedge ring_clk) begin
    chain_data_q <= chain_in_data;
  end

  // choose the next state
  logic for_master;

  assign for_master = header_q[15:RING_NODE_LSB] == RING_NODE_MASTER;

  always_comb begin
    state_next = state_q;
    case (state_q)
      IDLE: begin
        if (command_accepted) begin
          state_next = LAUNCH;
        end
      end
      LAUNCH: begin
        state_next = for_master ? LOCAL : SEND;
      end
      SEND: begin
        state_next = WAIT_HEADER;
      end
      WAIT_HEADER: begin
        if (chain_valid_q) begin
          state_next = WAIT_DATA;
        end
      end
      WAIT_DATA: begin
        if (chain_valid_q) begin
          state_next = FINISH;
        end
      end
      LOCAL: begin
        state_next = FINISH;
      end
      FINISH: begin
        state_next = IDLE;
      end
      default: begin
        state_next = IDLE;
      end
    endcase
  end

  // step the master
  always_ff @(posedge ring_clk) begin
    if (ring_rst) begin
      state_q <= IDLE;
      phase_q <= 1'b0;
      ready_q <= 1'b0;
      holdoff_q <= HOLDOFF_CYCLES;
    end else begin
      state_q <= state_next;
      if (accept) begin
        phase_q <= !phase_q;
      end
      if (core_rst_sync) begin
        holdoff_q <= HOLDOFF_CYCLES;
      end else if (holdoff_q != 4'd0) begin
        holdoff_q <= holdoff_q - 4'd1;
      end
      ready_q <= holdoff_q == 4'd0 && !core_rst_sync && state_next == IDLE;
    end
  end

  assign ring_in_ready = ready_q;

  // build the host response header
  // The node field and address come from the command, because nodes answer
  // with the field they saw, and the error bit comes from the chain.
  logic [15:0] response_header;
  logic chain_error;

  assign chain_error = chain_data_q[RING_ERROR];

  always_comb begin
    response_header = '0;
    response_header[15:RING_NODE_LSB] = header_q[15:RING_NODE_LSB];
    response_header[RING_WRITE] = header_q[RING_WRITE];
    response_header[RING_RESPONSE] = 1'b1;
    response_header[RING_ERROR] = state_q == LAUNCH ? 1'b1 : chain_error;
    response_header[7:0] = header_q[7:0];
  end

  // drive the host response
  // A command for all tiles comes back with its write data for MEM_CMD and
  // BIST_CTRL, so zero it here, because both registers read as 0.
  logic zero_q;
  logic action_write;

  assign action_write = header_q[RING_WRITE] && (header_q[7:0] == REG_MEM_CMD || header_q[7:0] == REG_BIST_CTRL);
  logic local_word;
  logic chain_word;

  assign local_word = (state_q == LAUNCH && for_master) || state_q == LOCAL;
  assign chain_word = (state_q == WAIT_HEADER || state_q == WAIT_DATA) && chain_valid_q;

  always_ff @(posedge ring_clk) begin
    if (ring_rst) begin
      out_valid_q <= 1'b0;
    end else begin
      out_valid_q <= local_word || chain_word;
    end
  end

  always_ff @(posedge ring_clk) begin
    if (state_q == LAUNCH || (state_q == WAIT_HEADER && chain_valid_q)) begin
      out_data_q <= response_header;
      zero_q <= response_header[RING_ERROR] || action_write;
    end else if (state_q == LOCAL) begin
      out_data_q <= '0;
    end else if (state_q == WAIT_DATA && chain_valid_q) begin
      out_data_q <= zero_q ? 16'd0 : chain_data_q;
    end
  end

  assign ring_out_data = out_data_q;
  assign ring_out_valid = out_valid_q;

  // drive the chain
  logic [15:0] chain_header;

  always_comb begin
    chain_header = header_q;
    chain_header[RING_RESPONSE] = 1'b0;
    chain_header[RING_ERROR] = 1'b0;
    chain_header[9:8] = 2'b00;
  end

  always_ff @(posedge ring_clk) begin
    if (ring_rst) begin
      link_valid_q <= 1'b0;
    end else begin
      link_valid_q <= (state_q == LAUNCH && !for_master) || state_q == SEND;
    end
  end

  always_ff @(posedge ring_clk) begin
    if (state_q == LAUNCH) begin
      link_data_q <= chain_header;
    end else if (state_q == SEND) begin
      link_data_q <= data_q;
    end
  end

  assign chain_out_data = link_data_q;
  assign chain_out_valid = link_valid_q;

endmodule
