// Feed serializer of one tile
module rex_serializer (
  input  logic         clk,
  input  logic         rst,

  input  logic         head_valid,
  input  logic [145:0] head_data,
  output logic         pop,

  output logic         feed_valid,
  input  logic         feed_ready,
  output logic [7:0]   feed_byte,
  output logic         feed_first,
  output logic         feed_last,
  output logic         feed_null,
  output logic         feed_image
);

  logic [15:0] sent_q;
  logic        document_start_q;
  logic        first_pending_q;
  logic        document_image_q;
  logic        valid_q;
  logic [11:0] port_q;
  logic        spare_valid_q;
  logic [11:0] spare_q;

  logic [15:0] keep;
  logic        beat_last;
  logic        beat_image;
  logic [15:0] remaining;
  logic [15:0] lower_remaining;
  logic [15:0] lane_select;
  logic        has_byte;
  logic        beat_done;
  logic [7:0]  lane_byte;
  logic        image_now;
  logic [11:0] transfer;
  logic        emit;
  logic        skip;
  logic        drain;

  assign keep = head_data[143:128];
  assign beat_image = head_data[144];
  assign beat_last = head_data[145];

  // Pick the lowest lane not yet sent
  assign remaining = keep & ~sent_q;

  // Spread each remaining lane upward in four doubling steps, so every lane
  // learns whether a lower one remains
  always_comb begin
    lower_remaining = {remaining[14:0], 1'b0};
    for (int step = 1; step < 16; step = step * 2) begin
      lower_remaining = lower_remaining | (lower_remaining << step);
    end
  end

  assign lane_select = remaining & ~lower_remaining;

  always_comb begin
    lane_byte = '0;
    for (int lane = 0; lane < 16; lane++) begin
      lane_byte = lane_byte | (head_data[8*lane +: 8] & {8{lane_select[lane]}});
    end
  end

  assign has_byte = |remaining;
  assign beat_done = ~|(remaining & lower_remaining);

  // Take the image from the document's first beat, which may carry no byte
  assign image_now = document_start_q ? beat_image : document_image_q;

  // Send a byte, or a null transfer for a last beat with nothing left
  assign emit = ~spare_valid_q & head_valid & (has_byte | beat_last);
  assign transfer = {image_now, ~has_byte, beat_last & beat_done, first_pending_q, lane_byte};

  // Drop an empty beat that does not end its document
  assign skip = head_valid & ~has_byte & ~beat_last;
  assign pop = skip | (emit & beat_done);

  // Track the lanes sent and the start of each document
  always_ff @(posedge clk) begin
    if (rst) begin
      sent_q <= '0;
      document_start_q <= 1'b1;
      first_pending_q <= 1'b1;
    end else begin
      if (pop) begin
        sent_q <= '0;
        document_start_q <= beat_last;
      end else if (emit) begin
        sent_q <= sent_q | lane_select;
      end
      if (emit) begin
        first_pending_q <= beat_last & beat_done;
      end
    end
  end

  // Keep the image for the beats after the first
  always_ff @(posedge clk) begin
    if (pop & document_start_q) begin
      document_image_q <= beat_image;
    end
  end

  // Register the feed port, with a spare register behind it. The spare
  // takes the transfer when feed_ready falls, so feed_ready only reaches
  // the port register and not the byte selection.
  assign drain = ~valid_q | feed_ready;

  always_ff @(posedge clk) begin
    if (rst) begin
      valid_q <= 1'b0;
      spare_valid_q <= 1'b0;
    end else if (drain) begin
      valid_q <= spare_valid_q | emit;
      spare_valid_q <= 1'b0;
    end else if (emit) begin
      spare_valid_q <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (drain) begin
      port_q <= spare_valid_q ? spare_q : transfer;
    end
  end

  always_ff @(posedge clk) begin
    if (~spare_valid_q) begin
      spare_q <= transfer;
    end
  end

  assign feed_valid = valid_q;
  assign feed_byte = port_q[7:0];
  assign feed_first = port_q[8];
  assign feed_last = port_q[9];
  assign feed_null = port_q[10];
  assign feed_image = port_q[11];

endmodule
