// Bayburt-REX feed input
module rex_feed_input
  import rex_pkg::*;
(
  input  logic                               clk,
  input  logic                               rst,

  input  logic                               feed_valid,
  output logic                               feed_ready,
  input  logic [7:0]                         feed_byte,
  input  logic                               feed_first,
  input  logic                               feed_last,
  input  logic                               feed_null,
  input  logic                               feed_image,

  output logic [CLASS_SRAMS-1:0]             sram_ce,
  output logic [CLASS_SRAMS-1:0]             sram_we,
  output logic [CLASS_SRAMS-1:0][7:0]        sram_addr,
  output logic [127:0]                       sram_wdata,
  input  logic [CLASS_SRAMS-1:0][127:0]      sram_rdata,

  output logic [ENGINES-1:0]                 cls_valid,
  output logic [ENGINES-1:0]                 cls_first,
  output logic [ENGINES-1:0][OFFSET_BITS-1:0] cls_offset,

  output logic                               st_valid,
  output logic                               st_end,
  output logic                               st_high,
  output logic                               st_tag,
  output logic [OFFSET_BITS-1:0]             st_offset,

  input  logic                               loaded_valid,
  input  logic                               loaded_image,
  input  logic                               loading,
  output logic                               load_start,
  output logic                               load_image,

  input  logic                               reserve_ok,
  input  logic                               record_idle,
  input  logic                               record_empty,
  output logic                               reserve,

  input  logic                               cmd_valid,
  input  logic [1:0]                         cmd_kind,
  input  logic [2:0]                         cmd_sel,
  input  logic [7:0]                         cmd_addr,
  input  logic [127:0]                       cmd_data,
  output logic                               cmd_done,
  output logic [127:0]                       cmd_rdata,
  output logic                               core_ready,

  output logic                               image_valid,
  output logic                               image_write,
  output logic [7:0]                         image_addr,
  output logic [63:0]                        image_wdata,
  input  logic [63:0]                        image_rdata,

  input  logic                               bist_running,
  output logic                               bist_start
);

  localparam logic [1:0] KIND_WRITE = 2'd0;
  localparam logic [1:0] KIND_BIST = 2'd2;

  // skid buffer
  logic       feed_ready_q;
  logic       skid_valid_q;
  logic [7:0] skid_byte_q;
  logic       skid_first_q;
  logic       skid_last_q;
  logic       skid_null_q;
  logic       skid_image_q;

  // candidate transfer
  logic       candidate_valid;
  logic [7:0] candidate_byte;
  logic       candidate_first;
  logic       candidate_last;
  logic       candidate_null;
  logic       candidate_image;
  logic       candidate_start;
  logic       image_ready;
  logic       start_ready;
  logic [1:0] image_go;
  logic       go;
  logic       advance;
  logic       port_transfer;
  logic       skid_load;

  // document state
  logic                   document_open_q;
  logic                   document_tag_q;
  logic [COUNT_BITS-1:0]  position_q;
  logic [COUNT_BITS-1:0]  position_next;
  logic                   between_documents;

  // memory commands
  logic       memory_step_q;
  logic       cmd_done_q;
  logic       bist_start_q;
  logic       core_ready_q;
  logic       memory_busy;
  logic       cmd_start;
  logic       memory_access;
  logic       class_access;
  logic       image_access;

  // byte stage, one SRAM port copy per class SRAM
  logic [CLASS_SRAMS-1:0]      sram_ce_q;
  logic [CLASS_SRAMS-1:0]      sram_we_q;
  logic [CLASS_SRAMS-1:0][7:0] byte_q;
  logic                        byte_valid_q;
  logic                        byte_end_q;
  logic                        byte_first_q;
  logic                        byte_tag_q;

  // lookup stage, beside the SRAM output
  logic                   lookup_valid_q;
  logic                   lookup_end_q;
  logic                   lookup_first_q;
  logic                   lookup_high_q;
  logic                   lookup_tag_q;
  logic [OFFSET_BITS-1:0] lookup_offset_q;

  // class stage, one copy per engine
  logic [ENGINES-1:0]                  cls_valid_q;
  logic [ENGINES-1:0]                  cls_first_q;
  logic [ENGINES-1:0][OFFSET_BITS-1:0] cls_offset_q;
  logic                                cls_end_q;
  logic                                cls_high_q;
  logic                                cls_tag_q;

  // state stage
  logic                   st_valid_q;
  logic                   st_end_q;
  logic                   st_high_q;
  logic                   st_tag_q;
  logic [OFFSET_BITS-1:0] st_offset_q;

  // select the skid entry ahead of the port
  assign port_transfer = feed_valid & feed_ready_q;
  assign candidate_valid = skid_valid_q | port_transfer;
  assign candidate_byte = skid_valid_q ? skid_byte_q : feed_byte;
  assign candidate_first = skid_valid_q ? skid_first_q : feed_first;
  assign candidate_last = skid_valid_q ? skid_last_q : feed_last;
  assign candidate_null = skid_valid_q ? skid_null_q : feed_null;
  assign candidate_image = skid_valid_q ? skid_image_q : feed_image;
  assign candidate_start = candidate_first | ~document_open_q;

  // gate the first transfer of a document, decided per image ahead of the port
  assign memory_busy = memory_step_q | cmd_done_q;
  assign start_ready = loaded_valid & reserve_ok & ~cmd_valid & ~memory_busy;
  assign image_go = {start_ready & loaded_image, start_ready & ~loaded_image};
  assign go = image_go[candidate_image];
  assign advance = candidate_valid & (~candidate_start | go);
  assign skid_load = port_transfer & ~advance;
  assign reserve = advance & candidate_start;

  // request an image load once the record path is idle
  // Only a transfer parked in the skid buffer asks, so the port stays out of the loader's paths.
  assign between_documents = ~document_open_q & record_idle;
  assign image_ready = loaded_valid & (loaded_image == skid_image_q);
  assign load_start = skid_valid_q & (skid_first_q | ~document_open_q) & ~image_ready & ~loading & ~cmd_valid
                    & ~memory_busy & ~bist_running & between_documents;
  assign load_image = skid_image_q;

  // start a ring command between documents
  assign cmd_start = cmd_valid & ~memory_busy & ~loading & ~bist_running & between_documents
                   & ((cmd_kind != KIND_BIST) | record_empty);
  assign memory_access = cmd_start & (cmd_kind != KIND_BIST);
  assign class_access = memory_access & ~cmd_sel[2];
  assign image_access = memory_access & cmd_sel[2];

  // skid buffer and port ready
  always_ff @(posedge clk) begin
    if (rst) begin
      skid_valid_q <= 1'b0;
      feed_ready_q <= 1'b0;
    end else begin
      skid_valid_q <= skid_load | (skid_valid_q & ~advance);
      feed_ready_q <= ~(skid_load | (skid_valid_q & ~advance));
    end
  end

  // follow the port while the skid entry is free
  always_ff @(posedge clk) begin
    if (~skid_valid_q) begin
      skid_byte_q <= feed_byte;
      skid_first_q <= feed_first;
      skid_last_q <= feed_last;
      skid_null_q <= feed_null;
      skid_image_q <= feed_image;
    end
  end

  // track the open document and its tag
  always_ff @(posedge clk) begin
    if (rst) begin
      document_open_q <= 1'b0;
      document_tag_q <= 1'b0;
    end else if (advance) begin
      document_open_q <= ~candidate_last;
      document_tag_q <= document_tag_q ^ candidate_last;
    end
  end

  // count the bytes ahead of the byte stage, held at zero between documents
  assign position_next = position_q + COUNT_BITS'(byte_valid_q);

  always_ff @(posedge clk) begin
    position_q <= document_open_q ? position_next : '0;
  end

  // load the byte stage, or a ring access to a class SRAM
  always_ff @(posedge clk) begin
    if (rst) begin
      sram_ce_q <= '0;
      sram_we_q <= '0;
      byte_valid_q <= 1'b0;
      byte_end_q <= 1'b0;
    end else begin
      for (int n = 0; n < CLASS_SRAMS; n++) begin
        sram_ce_q[n] <= (advance & ~candidate_null) | (class_access & (cmd_sel[1:0] == 2'(n)));
        sram_we_q[n] <= class_access & (cmd_kind == KIND_WRITE) & (cmd_sel[1:0] == 2'(n));
      end
      byte_valid_q <= advance & ~candidate_null;
      byte_end_q <= advance & candidate_last;
    end
  end

  always_ff @(posedge clk) begin
    for (int n = 0; n < CLASS_SRAMS; n++) begin
      byte_q[n] <= class_access ? cmd_addr : candidate_byte;
    end
    byte_first_q <= candidate_start;
    byte_tag_q <= document_tag_q;
  end

  // follow the SRAM read
  always_ff @(posedge clk) begin
    if (rst) begin
      lookup_valid_q <= 1'b0;
      lookup_end_q <= 1'b0;
    end else begin
      lookup_valid_q <= byte_valid_q;
      lookup_end_q <= byte_end_q;
    end
  end

  always_ff @(posedge clk) begin
    lookup_first_q <= byte_first_q;
    lookup_high_q <= position_q[OFFSET_BITS];
    lookup_tag_q <= byte_tag_q;
    lookup_offset_q <= position_q[OFFSET_BITS-1:0];
  end

  // capture with the class registers of the engines
  always_ff @(posedge clk) begin
    if (rst) begin
      cls_valid_q <= '0;
      cls_end_q <= 1'b0;
    end else begin
      cls_valid_q <= {ENGINES{lookup_valid_q}};
      cls_end_q <= lookup_end_q;
    end
  end

  always_ff @(posedge clk) begin
    cls_first_q <= {ENGINES{lookup_first_q}};
    cls_offset_q <= {ENGINES{lookup_offset_q}};
    cls_high_q <= lookup_high_q;
    cls_tag_q <= lookup_tag_q;
  end

  // capture with the state registers
  always_ff @(posedge clk) begin
    if (rst) begin
      st_valid_q <= 1'b0;
      st_end_q <= 1'b0;
    end else begin
      st_valid_q <= cls_valid_q[0];
      st_end_q <= cls_end_q;
    end
  end

  always_ff @(posedge clk) begin
    st_high_q <= cls_high_q;
    st_tag_q <= cls_tag_q;
    st_offset_q <= cls_offset_q[0];
  end

  // sequence a ring command through the SRAM read to its done pulse
  always_ff @(posedge clk) begin
    if (rst) begin
      memory_step_q <= 1'b0;
      cmd_done_q <= 1'b0;
      bist_start_q <= 1'b0;
      core_ready_q <= 1'b0;
    end else begin
      memory_step_q <= cmd_start;
      cmd_done_q <= memory_step_q;
      bist_start_q <= cmd_start & (cmd_kind == KIND_BIST);
      core_ready_q <= 1'b1;
    end
  end

  // return the word read; the ring node refuses selects above the image store
  assign cmd_rdata = cmd_sel[2] ? {64'd0, image_rdata} : sram_rdata[cmd_sel[1:0]];

  assign feed_ready = feed_ready_q;
  assign sram_ce = sram_ce_q;
  assign sram_we = sram_we_q;
  assign sram_addr = byte_q;
  assign sram_wdata = cmd_data;
  assign cls_valid = cls_valid_q;
  assign cls_first = cls_first_q;
  assign cls_offset = cls_offset_q;
  assign st_valid = st_valid_q;
  assign st_end = st_end_q;
  assign st_high = st_high_q;
  assign st_tag = st_tag_q;
  assign st_offset = st_offset_q;
  assign cmd_done = cmd_done_q;
  assign core_ready = core_ready_q;
  assign image_valid = image_access;
  assign image_write = cmd_kind == KIND_WRITE;
  assign image_addr = cmd_addr;
  assign image_wdata = cmd_data[63:0];
  assign bist_start = bist_start_q;

endmodule
