// Bayburt-REX tile
module rex_tile
  import rex_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   ring_clk,
  input  logic                   ring_rst_n,

  input  logic                   feed_valid,
  output logic                   feed_ready,
  input  logic [7:0]             feed_byte,
  input  logic                   feed_first,
  input  logic                   feed_last,
  input  logic                   feed_null,
  input  logic                   feed_image,

  output logic                   rec_valid,
  input  logic                   rec_ready,
  output logic [RECORD_BITS-1:0] rec_data,
  output logic                   rec_last,

  input  logic [RING_BITS-1:0]   ring_in_data,
  input  logic                   ring_in_valid,
  output logic [RING_BITS-1:0]   ring_out_data,
  output logic                   ring_out_valid,

  input  logic                   scan_en,
  input  logic [15:0]            scan_in,
  output logic [15:0]            scan_out
);

  // resets
  logic rst_pin_q;
  logic rst_q;
  logic ring_rst_pin_q;
  logic ring_rst_q;

  // class SRAMs
  logic [CLASS_SRAMS-1:0]        sram_ce;
  logic [CLASS_SRAMS-1:0]        sram_we;
  logic [CLASS_SRAMS-1:0][7:0]   sram_addr;
  logic [127:0]                  sram_wdata;
  logic [CLASS_SRAMS-1:0][127:0] sram_rdata;

  // engine pipeline
  logic [ENGINES-1:0]                  cls_valid;
  logic [ENGINES-1:0]                  cls_first;
  logic [ENGINES-1:0][OFFSET_BITS-1:0] cls_offset;
  logic                                st_valid;
  logic                                st_end;
  logic                                st_high;
  logic                                st_tag;
  logic [OFFSET_BITS-1:0]              st_offset;

  // engine chain and matches
  logic [ENGINES-1:0][5:0]             tail_active;
  logic [ENGINES-1:0][143:0]           tail_offset;
  logic [ENGINES-1:0]                  head_active;
  logic [ENGINES-1:0][OFFSET_BITS-1:0] head_offset;
  logic [ENGINES-1:0]                  match_valid;
  logic [ENGINES-1:0][5:0]             match_state;
  logic [ENGINES-1:0][OFFSET_BITS-1:0] match_start;

  // configuration
  logic        cfg_write;
  logic [6:0]  cfg_word;
  logic [63:0] cfg_data;
  logic        loaded_valid;
  logic        loaded_image;
  logic        loading;
  logic        load_start;
  logic        load_image;
  logic        image_valid;
  logic        image_write;
  logic [7:0]  image_addr;
  logic [63:0] image_wdata;
  logic [63:0] image_rdata;

  // record path
  logic reserve;
  logic reserve_ok;
  logic record_idle;
  logic record_empty;

  // ring commands
  logic         cmd_valid;
  logic [1:0]   cmd_kind;
  logic [2:0]   cmd_sel;
  logic [7:0]   cmd_addr;
  logic [127:0] cmd_data;
  logic         cmd_done;
  logic [127:0] cmd_rdata;
  logic         core_ready;

  // BIST
  logic                          bist_start;
  logic                          bist_running;
  logic                          bist_done;
  logic [5:0]                    bist_fail;
  logic                          bist_select;
  logic [3:0]                    bist_cls_ce;
  logic [3:0]                    bist_cls_we;
  logic [7:0]                    bist_cls_addr;
  logic [127:0]                  bist_cls_wdata;
  logic                          bist_img_ce;
  logic                          bist_img_we;
  logic [7:0]                    bist_img_addr;
  logic [63:0]                   bist_img_wdata;
  logic                          bist_q_we;
  logic [6:0]                    bist_q_waddr;
  logic [63:0]                   bist_q_wdata;
  logic                          bist_q_re;
  logic [6:0]                    bist_q_raddr;
  logic [63:0]                   queue_rdata;

  // register the reset pins, then fan out
  always_ff @(posedge clk) begin
    rst_pin_q <= ~rst_n;
    rst_q <= rst_pin_q;
  end

  always_ff @(posedge ring_clk) begin
    ring_rst_pin_q <= ~ring_rst_n;
    ring_rst_q <= ring_rst_pin_q;
  end

  rex_feed_input u_feed (
    .clk         (clk),
    .rst         (rst_q),
    .feed_valid  (feed_valid),
    .feed_ready  (feed_ready),
    .feed_byte   (feed_byte),
    .feed_first  (feed_first),
    .feed_last   (feed_last),
    .feed_null   (feed_null),
    .feed_image  (feed_image),
    .sram_ce     (sram_ce),
    .sram_we     (sram_we),
    .sram_addr   (sram_addr),
    .sram_wdata  (sram_wdata),
    .sram_rdata  (sram_rdata),
    .cls_valid   (cls_valid),
    .cls_first   (cls_first),
    .cls_offset  (cls_offset),
    .st_valid    (st_valid),
    .st_end      (st_end),
    .st_high     (st_high),
    .st_tag      (st_tag),
    .st_offset   (st_offset),
    .loaded_valid(loaded_valid),
    .loaded_image(loaded_image),
    .loading     (loading),
    .load_start  (load_start),
    .load_image  (load_image),
    .reserve_ok  (reserve_ok),
    .record_idle (record_idle),
    .record_empty(record_empty),
    .reserve     (reserve),
    .cmd_valid   (cmd_valid),
    .cmd_kind    (cmd_kind),
    .cmd_sel     (cmd_sel),
    .cmd_addr    (cmd_addr),
    .cmd_data    (cmd_data),
    .cmd_done    (cmd_done),
    .cmd_rdata   (cmd_rdata),
    .core_ready  (core_ready),
    .image_valid (image_valid),
    .image_write (image_write),
    .image_addr  (image_addr),
    .image_wdata (image_wdata),
    .image_rdata (image_rdata),
    .bist_running(bist_running),
    .bist_start  (bist_start)
  );

  // class lookup, SRAM n serving engines 2n and 2n + 1
  for (genvar n = 0; n < CLASS_SRAMS; n++) begin : gen_class
    rex_sram_256x128 u_sram (
      .clk        (clk),
      .bist_select(bist_select),
      .func_ce    (sram_ce[n]),
      .func_we    (sram_we[n]),
      .func_addr  (sram_addr[n]),
      .func_wdata (sram_wdata),
      .bist_ce    (bist_cls_ce[n]),
      .bist_we    (bist_cls_we[n]),
      .bist_addr  (bist_cls_addr),
      .bist_wdata (bist_cls_wdata),
      .rdata      (sram_rdata[n])
    );
  end

  // engines in a chain, ends tied off
  for (genvar e = 0; e < ENGINES; e++) begin : gen_engine
    logic [5:0]             prev_tail_active;
    logic [143:0]           prev_tail_offset;
    logic                   next_head_active;
    logic [OFFSET_BITS-1:0] next_head_offset;

    if (e == 0) begin : gen_first
      assign prev_tail_active = '0;
      assign prev_tail_offset = '0;
    end else begin : gen_inner_prev
      assign prev_tail_active = tail_active[e-1];
      assign prev_tail_offset = tail_offset[e-1];
    end

    if (e == ENGINES - 1) begin : gen_last
      assign next_head_active = 1'b0;
      assign next_head_offset = '0;
    end else begin : gen_inner_next
      assign next_head_active = head_active[e+1];
      assign next_head_offset = head_offset[e+1];
    end

    rex_engine #(
      .INDEX(e)
    ) u_engine (
      .clk             (clk),
      .rst             (rst_q),
      .scan_en         (scan_en),
      .sram_class      (sram_rdata[e/2][64*(e%2)+:64]),
      .cls_valid       (cls_valid[e]),
      .cls_first       (cls_first[e]),
      .cls_offset      (cls_offset[e]),
      .prev_tail_active(prev_tail_active),
      .prev_tail_offset(prev_tail_offset),
      .next_head_active(next_head_active),
      .next_head_offset(next_head_offset),
      .tail_active     (tail_active[e]),
      .tail_offset     (tail_offset[e]),
      .head_active     (head_active[e]),
      .head_offset     (head_offset[e]),
      .cfg_write       (cfg_write),
      .cfg_word        (cfg_word),
      .cfg_data        (cfg_data),
      .match_valid     (match_valid[e]),
      .match_state     (match_state[e]),
      .match_start     (match_start[e])
    );
  end

  rex_config_loader u_config (
    .clk         (clk),
    .rst         (rst_q),
    .load_start  (load_start),
    .load_image  (load_image),
    .loading     (loading),
    .loaded_valid(loaded_valid),
    .loaded_image(loaded_image),
    .image_valid (image_valid),
    .image_write (image_write),
    .image_addr  (image_addr),
    .image_wdata (image_wdata),
    .image_rdata (image_rdata),
    .bist_start  (bist_start),
    .cfg_write   (cfg_write),
    .cfg_word    (cfg_word),
    .cfg_data    (cfg_data),
    .bist_select (bist_select),
    .bist_ce     (bist_img_ce),
    .bist_we     (bist_img_we),
    .bist_addr   (bist_img_addr),
    .bist_wdata  (bist_img_wdata)
  );

  rex_record_path u_record (
    .clk        (clk),
    .rst        (rst_q),
    .scan_en    (scan_en),
    .match_valid(match_valid),
    .match_state(match_state),
    .match_start(match_start),
    .st_valid   (st_valid),
    .st_end     (st_end),
    .st_high    (st_high),
    .st_tag     (st_tag),
    .st_offset  (st_offset),
    .image      (loaded_image),
    .reserve    (reserve),
    .reserve_ok (reserve_ok),
    .idle       (record_idle),
    .empty      (record_empty),
    .rec_valid  (rec_valid),
    .rec_ready  (rec_ready),
    .rec_data   (rec_data),
    .rec_last   (rec_last),
    .bist_select(bist_select),
    .bist_we    (bist_q_we),
    .bist_waddr (bist_q_waddr),
    .bist_wdata (bist_q_wdata),
    .bist_re    (bist_q_re),
    .bist_raddr (bist_q_raddr),
    .queue_rdata(queue_rdata)
  );

  rex_ring_node u_ring (
    .ring_clk      (ring_clk),
    .ring_rst      (ring_rst_q),
    .ring_in_data  (ring_in_data),
    .ring_in_valid (ring_in_valid),
    .ring_out_data (ring_out_data),
    .ring_out_valid(ring_out_valid),
    .clk           (clk),
    .rst           (rst_q),
    .cmd_valid     (cmd_valid),
    .cmd_kind      (cmd_kind),
    .cmd_sel       (cmd_sel),
    .cmd_addr      (cmd_addr),
    .cmd_data      (cmd_data),
    .cmd_done      (cmd_done),
    .cmd_rdata     (cmd_rdata),
    .core_ready    (core_ready),
    .loaded_valid  (loaded_valid),
    .loaded_image  (loaded_image),
    .bist_running  (bist_running),
    .bist_done     (bist_done),
    .bist_fail     (bist_fail)
  );

  rex_bist u_bist (
    .clk      (clk),
    .rst      (rst_q),
    .start    (bist_start),
    .running  (bist_running),
    .done     (bist_done),
    .fail     (bist_fail),
    .select   (bist_select),
    .cls_ce   (bist_cls_ce),
    .cls_we   (bist_cls_we),
    .cls_addr (bist_cls_addr),
    .cls_wdata(bist_cls_wdata),
    .cls_rdata(sram_rdata),
    .img_ce   (bist_img_ce),
    .img_we   (bist_img_we),
    .img_addr (bist_img_addr),
    .img_wdata(bist_img_wdata),
    .img_rdata(image_rdata),
    .q_we     (bist_q_we),
    .q_waddr  (bist_q_waddr),
    .q_wdata  (bist_q_wdata),
    .q_re     (bist_q_re),
    .q_raddr  (bist_q_raddr),
    .q_rdata  (queue_rdata)
  );

  // chains are stitched in the layout
  assign scan_out = '0;

endmodule
