// Bayburt-REX configuration loader
module rex_config_loader
  import rex_pkg::*;
(
  input  logic        clk,
  input  logic        rst,

  input  logic        load_start,
  input  logic        load_image,
  output logic        loading,
  output logic        loaded_valid,
  output logic        loaded_image,

  input  logic        image_valid,
  input  logic        image_write,
  input  logic [7:0]  image_addr,
  input  logic [63:0] image_wdata,
  output logic [63:0] image_rdata,
  input  logic        bist_start,

  output logic        cfg_write,
  output logic [6:0]  cfg_word,
  output logic [63:0] cfg_data,

  input  logic        bist_select,
  input  logic        bist_ce,
  input  logic        bist_we,
  input  logic [7:0]  bist_addr,
  input  logic [63:0] bist_wdata
);

  logic        loading_q;
  logic        loaded_valid_q;
  logic        loaded_image_q;
  logic        last_read;
  logic        ring_hit;

  logic        store_ce_q;
  logic        store_we_q;
  logic [7:0]  store_addr_q;
  logic [63:0] store_rdata;

  logic        read_valid_q;
  logic [6:0]  read_word_q;
  logic        cfg_write_q;
  logic [6:0]  cfg_word_q;
  logic [63:0] cfg_data_q;

  assign last_read = loading_q & (store_addr_q[6:0] == 7'(IMAGE_WORDS - 1));
  assign ring_hit = image_valid & image_write & (image_addr[7] == loaded_image_q);

  // walk the 128 words of the image
  always_ff @(posedge clk) begin
    if (rst) begin
      loading_q <= 1'b0;
      store_ce_q <= 1'b0;
      store_we_q <= 1'b0;
    end else begin
      loading_q <= load_start | (loading_q & ~last_read);
      store_ce_q <= load_start | (loading_q & ~last_read) | image_valid;
      store_we_q <= image_valid & image_write;
    end
  end

  always_ff @(posedge clk) begin
    if (load_start) begin
      store_addr_q <= {load_image, 7'd0};
    end else if (loading_q) begin
      store_addr_q[6:0] <= store_addr_q[6:0] + 7'd1;
    end else if (image_valid) begin
      store_addr_q <= image_addr;
    end
  end

  // keep the image number and its valid bit
  always_ff @(posedge clk) begin
    if (rst) begin
      loaded_valid_q <= 1'b0;
    end else if (load_start | bist_start | ring_hit) begin
      loaded_valid_q <= 1'b0;
    end else if (read_valid_q & (read_word_q == 7'(IMAGE_WORDS - 1))) begin
      loaded_valid_q <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      loaded_image_q <= 1'b0;
    end else if (load_start) begin
      loaded_image_q <= load_image;
    end
  end

  // register each word read for the engines
  always_ff @(posedge clk) begin
    if (rst) begin
      read_valid_q <= 1'b0;
      cfg_write_q <= 1'b0;
    end else begin
      read_valid_q <= loading_q;
      cfg_write_q <= read_valid_q;
    end
  end

  always_ff @(posedge clk) begin
    read_word_q <= store_addr_q[6:0];
    cfg_word_q <= read_word_q;
    cfg_data_q <= store_rdata;
  end

  rex_sram_256x64 u_image (
    .clk        (clk),
    .bist_select(bist_select),
    .func_ce    (store_ce_q),
    .func_we    (store_we_q),
    .func_addr  (store_addr_q),
    .func_wdata (image_wdata),
    .bist_ce    (bist_ce),
    .bist_we    (bist_we),
    .bist_addr  (bist_addr),
    .bist_wdata (bist_wdata),
    .rdata      (store_rdata)
  );

  // stay busy until the valid bit is set, or the last read starts a second load
  assign loading = loading_q | read_valid_q;
  assign loaded_valid = loaded_valid_q;
  assign loaded_image = loaded_image_q;
  assign image_rdata = store_rdata;
  assign cfg_write = cfg_write_q;
  assign cfg_word = cfg_word_q;
  assign cfg_data = cfg_data_q;

endmodule
