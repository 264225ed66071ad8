// Configuration ring node
module rex_ring_node
  import rex_pkg::*;
(
  input  logic         ring_clk,
  input  logic         ring_rst,
  input  logic [15:0]  ring_in_data,
  input  logic         ring_in_valid,
  output logic [15:0]  ring_out_data,
  output logic         ring_out_valid,
  input  logic         clk,
  input  logic         rst,
  output logic         cmd_valid,
  output logic [1:0]   cmd_kind,
  output logic [2:0]   cmd_sel,
  output logic [7:0]   cmd_addr,
  output logic [127:0] cmd_data,
  input  logic         cmd_done,
  input  logic [127:0] cmd_rdata,
  input  logic         core_ready,
  input  logic         loaded_valid,
  input  logic         loaded_image,
  input  logic         bist_running,
  input  logic         bist_done,
  input  logic [5:0]   bist_fail
);

  localparam logic [1:0] KIND_WRITE = 2'd0;
  localparam logic [1:0] KIND_READ = 2'd1;
  localparam logic [1:0] KIND_BIST = 2'd2;
  localparam logic [2:0] SEL_IMAGE = 3'd4;

  typedef enum logic [2:0] {
    IDLE,
    PASS,
    DATA,
    EXEC,
    REQUEST,
    RELEASE,
    REPLY
  } state_t;

  state_t state_q;
  logic [15:0] out_data_q;
  logic out_valid_q;

  logic all_q;
  logic write_q;
  logic error_in_q;
  logic [7:0] address_q;
  logic [15:0] data_q;

  logic [2:0] sel_q;
  logic [7:0] mem_addr_q;
  logic [7:0][15:0] mem_data_q;
  logic [1:0] kind_q;
  logic request_q;

  logic [10:0] status_sync;
  logic acknowledge_sync;

  logic core_valid_q;
  logic core_ack_q;
  logic core_orphan_q;
  logic request_sync;
  logic [1:0] core_kind_q;
  logic [2:0] core_sel_q;
  logic [7:0] core_addr_q;
  logic [127:0] core_word_q;

  // decode the arriving word
  logic [2:0] in_node;
  logic in_response;
  logic in_take;
  logic [15:0] forward_data;

  assign in_node = ring_in_data[15:RING_NODE_LSB];
  assign in_response = ring_in_data[RING_RESPONSE];
  assign in_take = !in_response && (in_node == 3'd0 || in_node == RING_NODE_ALL);

  always_comb begin
    forward_data = ring_in_data;
    if (!in_response && in_node != RING_NODE_ALL && in_node != RING_NODE_MASTER) begin
      forward_data[15:RING_NODE_LSB] = in_node - 3'd1;
    end
  end

  // decode the held command
  logic is_data_register;
  logic address_known;
  logic memory_command;
  logic bist_command;
  logic core_command;
  logic local_error;
  logic header_error;

  assign is_data_register = address_q[7:3] == REG_MEM_DATA0[7:3];
  assign address_known = address_q <= REG_BIST_RESULT || is_data_register;
  assign memory_command = write_q && address_q == REG_MEM_CMD && (data_q == 16'd1 || data_q == 16'd2);
  assign bist_command = write_q && address_q == REG_BIST_CTRL && data_q == 16'd1;
  assign local_error = !address_known || (memory_command && sel_q > SEL_IMAGE);
  assign header_error = local_error || error_in_q;
  assign core_command = !local_error && (memory_command || bist_command);

  // read the addressed register
  logic [15:0] read_value;

  always_comb begin
    read_value = '0;
    case (address_q)
      REG_STATUS: read_value[4:0] = status_sync[4:0];
      REG_MEM_SEL: read_value[2:0] = sel_q;
      REG_MEM_ADDR: read_value[7:0] = mem_addr_q;
      REG_BIST_RESULT: begin
        read_value[5:0] = status_sync[4] ? status_sync[10:5] : 6'd0;
        read_value[8] = status_sync[4];
      end
      default: begin
        if (is_data_register) begin
          read_value = mem_data_q[address_q[2:0]];
        end
      end
    endcase
  end

  // build the outgoing header and data word
  logic [15:0] reply_header;
  logic [15:0] reply_data;

  always_comb begin
    reply_header = '0;
    reply_header[15:RING_NODE_LSB] = all_q ? RING_NODE_ALL : 3'd0;
    reply_header[RING_WRITE] = write_q;
    reply_header[RING_RESPONSE] = !all_q;
    reply_header[RING_ERROR] = header_error;
    reply_header[7:0] = address_q;
  end

  // A MEM_CMD or BIST_CTRL write for all tiles keeps its data for the next
  // node, even after an error here, so every node decides on its own. Every
  // other command carries on with this node's value after the command, so tile
  // 5's value reaches the master.
  logic action_write;

  assign action_write = write_q && (address_q == REG_MEM_CMD || address_q == REG_BIST_CTRL);

  assign reply_data = (all_q && action_write) ? data_q : read_value;

  // handshake events
  logic core_finished;
  logic header_ready;

  assign core_finished = state_q == REQUEST && request_q && acknowledge_sync;
  assign header_ready = (state_q == EXEC && !core_command) || (state_q == RELEASE && !acknowledge_sync);

  // step the node
  always_ff @(posedge ring_clk) begin
    if (ring_rst) begin
      state_q <= IDLE;
      out_valid_q <= 1'b0;
      request_q <= 1'b0;
    end else begin
      out_valid_q <= 1'b0;
      case (state_q)
        IDLE: begin
          if (ring_in_valid && in_take) begin
            state_q <= DATA;
          end else if (ring_in_valid) begin
            out_valid_q <= 1'b1;
            state_q <= PASS;
          end
        end
        PASS: begin
          if (ring_in_valid) begin
            out_valid_q <= 1'b1;
            state_q <= IDLE;
          end
        end
        DATA: begin
          if (ring_in_valid) begin
            state_q <= EXEC;
          end
        end
        EXEC: begin
          if (core_command) begin
            state_q <= REQUEST;
          end else begin
            out_valid_q <= 1'b1;
            state_q <= REPLY;
          end
        end
        REQUEST: begin
          request_q <= !core_finished;
          if (core_finished) begin
            state_q <= RELEASE;
          end
        end
        RELEASE: begin
          if (!acknowledge_sync) begin
            out_valid_q <= 1'b1;
            state_q <= REPLY;
          end
        end
        REPLY: begin
          out_valid_q <= 1'b1;
          state_q <= IDLE;
        end
        default: begin
          state_q <= IDLE;
        end
      endcase
    end
  end

  // load the outgoing word
  always_ff @(posedge ring_clk) begin
    if (state_q == IDLE && ring_in_valid) begin
      out_data_q <= forward_data;
    end else if (state_q == PASS && ring_in_valid) begin
      out_data_q <= ring_in_data;
    end else if (header_ready) begin
      out_data_q <= reply_header;
    end else if (state_q == REPLY) begin
      out_data_q <= reply_data;
    end
  end

  assign ring_out_data = out_data_q;
  assign ring_out_valid = out_valid_q;

  // hold the command
  always_ff @(posedge ring_clk) begin
    if (state_q == IDLE && ring_in_valid && in_take) begin
      all_q <= in_node == RING_NODE_ALL;
      write_q <= ring_in_data[RING_WRITE];
      error_in_q <= ring_in_data[RING_ERROR];
      address_q <= ring_in_data[7:0];
    end
    if (state_q == DATA && ring_in_valid) begin
      data_q <= ring_in_data;
    end
    if (state_q == EXEC && core_command) begin
      kind_q <= bist_command ? KIND_BIST : (data_q == 16'd1 ? KIND_WRITE : KIND_READ);
    end
  end

  // write the registers
  logic register_write;

  assign register_write = state_q == EXEC && write_q && !local_error;

  always_ff @(posedge ring_clk) begin
    if (ring_rst) begin
      sel_q <= '0;
      mem_addr_q <= '0;
      mem_data_q <= '0;
    end else begin
      if (register_write && address_q == REG_MEM_SEL) begin
        sel_q <= data_q[2:0];
      end
      if (register_write && address_q == REG_MEM_ADDR) begin
        mem_addr_q <= data_q[7:0];
      end else if (core_finished && kind_q != KIND_BIST) begin
        mem_addr_q <= mem_addr_q + 8'd1;
      end
      for (int i = 0; i < 8; i++) begin
        if (register_write && is_data_register && address_q[2:0] == i[2:0]) begin
          mem_data_q[i] <= data_q;
        end else if (core_finished && kind_q == KIND_READ && (sel_q != SEL_IMAGE || i < 4)) begin
          mem_data_q[i] <= core_word_q[16 * i +: 16];
        end
      end
    end
  end

  // synchronize the core status
  // The BIST fail flags settle a cycle before done rises and hold while it is
  // high, so they are valid in the ring domain whenever the synchronized done is.
  rex_sync #(
    .WIDTH(11)
  ) u_status_sync (
    .clk     (ring_clk),
    .rst     (ring_rst),
    .data_in ({bist_fail, bist_done, bist_running, loaded_image, loaded_valid, core_ready}),
    .data_out(status_sync)
  );

  // cross the acknowledge into the ring domain
  rex_sync #(
    .WIDTH(1)
  ) u_acknowledge_sync (
    .clk     (ring_clk),
    .rst     (ring_rst),
    .data_in (core_ack_q),
    .data_out(acknowledge_sync)
  );

  // cross the request into the core domain
  rex_sync #(
    .WIDTH(1)
  ) u_request_sync (
    .clk     (clk),
    .rst     (rst),
    .data_in (request_q),
    .data_out(request_sync)
  );

  // run the core side of the handshake
  // A request that the ring withdraws (ring reset) is still finished by the
  // core, but it is marked as an orphan and never acknowledged, so a later
  // request cannot take its acknowledge.
  logic core_capture;

  assign core_capture = !core_valid_q && !core_ack_q && request_sync;

  always_ff @(posedge clk) begin
    if (rst) begin
      core_valid_q <= 1'b0;
      core_ack_q <= 1'b0;
      core_orphan_q <= 1'b0;
    end else begin
      if (core_capture) begin
        core_valid_q <= 1'b1;
      end else if (cmd_done) begin
        core_valid_q <= 1'b0;
      end
      if (core_capture) begin
        core_orphan_q <= 1'b0;
      end else if (core_valid_q && !request_sync) begin
        core_orphan_q <= 1'b1;
      end
      if (core_valid_q && cmd_done && !core_orphan_q && request_sync) begin
        core_ack_q <= 1'b1;
      end else if (!request_sync) begin
        core_ack_q <= 1'b0;
      end
    end
  end

  // copy the command fields into the core domain
  always_ff @(posedge clk) begin
    if (core_capture) begin
      core_kind_q <= kind_q;
      core_sel_q <= sel_q;
      core_addr_q <= mem_addr_q;
      core_word_q <= mem_data_q;
    end else if (core_valid_q && cmd_done && core_kind_q == KIND_READ) begin
      core_word_q <= cmd_rdata;
    end
  end

  assign cmd_valid = core_valid_q;
  assign cmd_kind = core_kind_q;
  assign cmd_sel = core_sel_q;
  assign cmd_addr = core_addr_q;
  assign cmd_data = core_word_q;

endmodule
