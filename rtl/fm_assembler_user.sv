// One user of the assembler: the state of its oldest planned copy, its eight
// staged words and its next pair of payload lines. Word k of a copy sits at
// ring position k - 1 mod 8, so banks 0 and 1 always fill positions 0 to 3,
// banks 2 and 3 fill 4 to 7, and the header takes position 7. A pair of lines
// is read once the four positions it fills have been answered, and the next
// page of the chain is looked up on entering a page.
module fm_assembler_user
  import fm_pkg::*;
(
  input  logic clk,
  input  logic rst,
  input  logic scan_en,

  // Copy start
  input  logic copy_planned,
  input  logic release_hold,

  // Queue reads
  output logic read_request,
  output logic read_pointer,
  input  logic read_grant,

  // Queue data
  input  logic header_load,
  input  logic header_blocked,
  input  logic pointer_load,
  input  logic [PAGE_W-1:0] pointer_page,
  input  logic [8:0] pointer_words,
  input  logic [6:0] pointer_pairs,
  input  logic [2:0] pointer_tail,
  input  logic [SLOT_W-1:0] pointer_slot,

  // Page chain
  output logic lookup_request,
  output logic [PAGE_W-1:0] page,
  input  logic lookup_grant,
  input  logic lookup_done,
  input  logic [PAGE_W-1:0] lookup_next,

  // Bank reads
  output logic fill_ready,
  output logic fill_ready_on_hit,
  output logic fill_pair,
  output logic [ROW_W-1:0] fill_row,
  input  logic fill_grant,
  input  logic write_low,
  input  logic write_high,
  input  logic [447:0] line_data,
  input  logic [63:0] top_data,

  // PHY requests
  input  logic hit,
  output logic busy,
  output logic staged,
  output logic last,
  output logic [2:0] tail,
  output logic [SLOT_W-1:0] msdu_slot,
  output logic [63:0] word
);

  logic start;
  logic consume;
  logic advance;
  logic header_write;
  logic header_retry;
  logic need_header;
  logic need_pointer;
  logic header_written;
  logic first_landed;
  logic header_counted;
  logic [3:0] occupancy;
  logic [3:0] available;
  logic [8:0] remaining;
  logic [6:0] pairs_left;
  logic [2:0] page_pair;
  logic [PAGE_W-1:0] next_page;
  logic next_valid;
  logic need_lookup;
  logic lookup_stale;
  logic [7:0] position;
  logic fill_base;
  logic clock_low;
  logic clock_high;
  logic [3:0][63:0] low_words;
  logic [3:0][63:0] high_words;
  logic [7:0][63:0] ring;

  // Copy state
  assign start = ~busy & copy_planned & ~release_hold;
  assign staged = (available != 4'd0) & header_written;
  assign last = remaining == 9'd0;
  assign consume = hit & busy & staged;

  always_ff @(posedge clk) begin
    if (rst) begin
      busy <= 1'b0;
    end else if (start) begin
      busy <= 1'b1;
    end else if (consume & last) begin
      busy <= 1'b0;
    end
  end

  // Queue reads, header first
  // A header that meets read data of banks 2 and 3 loses position 7's bus
  // and is read again.
  assign header_write = header_load & ~header_blocked;
  assign header_retry = header_load & header_blocked;

  always_ff @(posedge clk) begin
    if (rst) begin
      need_header <= 1'b0;
      need_pointer <= 1'b0;
    end else if (start) begin
      need_header <= 1'b1;
      need_pointer <= 1'b1;
    end else begin
      need_header <= (need_header & ~read_grant) | header_retry;
      need_pointer <= need_pointer & ~(read_grant & ~need_header);
    end
  end

  assign read_request = need_header | need_pointer;
  assign read_pointer = ~need_header;

  always_ff @(posedge clk) begin
    if (start) begin
      header_written <= 1'b0;
    end else if (header_write) begin
      header_written <= 1'b1;
    end
  end

  // Copy fields
  always_ff @(posedge clk) begin
    if (pointer_load) begin
      tail <= pointer_tail;
      msdu_slot <= pointer_slot;
    end
  end

  // Word counts
  // The header counts as staged when the first pair of lines lands, so that
  // a copy, once started, streams at one word a cycle.
  always_ff @(posedge clk) begin
    if (start) begin
      first_landed <= 1'b0;
    end else if (write_low) begin
      first_landed <= 1'b1;
    end
  end

  assign header_counted = write_low & ~first_landed;

  always_ff @(posedge clk) begin
    if (start) begin
      occupancy <= 4'd1;
      available <= 4'd0;
      position <= 8'b1000_0000;
    end else begin
      occupancy <= occupancy + (fill_grant ? 4'd4 : 4'd0) - 4'(consume);
      available <= available + 4'(header_counted) + (write_low | write_high ? 4'd4 : 4'd0) - 4'(consume);
      if (consume) begin
        position <= {position[6:0], position[7]};
      end
    end
  end

  always_ff @(posedge clk) begin
    if (pointer_load) begin
      remaining <= pointer_words;
    end else if (consume) begin
      remaining <= remaining - 9'd1;
    end
  end

  // Line pairs
  assign advance = fill_grant & (page_pair == 3'd7);

  always_ff @(posedge clk) begin
    if (rst) begin
      pairs_left <= 7'd0;
    end else if (pointer_load) begin
      pairs_left <= pointer_pairs;
    end else if (fill_grant) begin
      pairs_left <= pairs_left - 7'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (pointer_load) begin
      page_pair <= 3'd0;
      page <= pointer_page;
    end else if (fill_grant) begin
      page_pair <= page_pair + 3'd1;
      if (advance) begin
        page <= next_page;
      end
    end
  end

  // Next page of the chain
  // A lookup granted as the pointer word loads was for the previous copy's
  // page, so its answer is dropped.
  always_ff @(posedge clk) begin
    lookup_stale <= lookup_grant & pointer_load;
  end

  always_ff @(posedge clk) begin
    if (pointer_load | advance) begin
      next_valid <= 1'b0;
    end else if (lookup_done & ~lookup_stale) begin
      next_valid <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (lookup_done) begin
      next_page <= lookup_next;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      need_lookup <= 1'b0;
    end else if (pointer_load | advance) begin
      need_lookup <= 1'b1;
    end else if (lookup_grant) begin
      need_lookup <= 1'b0;
    end
  end

  assign lookup_request = need_lookup;

  // Next bank read
  // A pair is ready when its four positions are answered. The user being
  // asked for in this cycle may also go one word early, since its read data
  // land after that word has been taken.
  assign fill_base = (pairs_left != 7'd0) & ((page_pair != 3'd7) | next_valid);
  assign fill_ready = fill_base & (occupancy <= 4'd4);
  assign fill_ready_on_hit = fill_base & ((occupancy <= 4'd4) | ((occupancy == 4'd5) & busy & staged));
  assign fill_pair = page_pair[0];
  assign fill_row = {page, page_pair[2:1]};

  // Staging
  fm_clock_gate u_gate_low (
    .clk(clk),
    .enable(write_low),
    .scan_en(scan_en),
    .gated_clk(clock_low)
  );

  fm_clock_gate u_gate_high (
    .clk(clk),
    .enable(write_high | header_write),
    .scan_en(scan_en),
    .gated_clk(clock_high)
  );

  always_ff @(posedge clock_low) begin
    low_words <= line_data[255:0];
  end

  always_ff @(posedge clock_high) begin
    high_words <= {top_data, line_data[447:256]};
  end

  assign ring = {high_words, low_words};

  // Word at the position, selected one-hot
  always_comb begin
    word = '0;
    for (int place = 0; place < 8; place++) begin
      word |= position[place] ? ring[place] : '0;
    end
  end

endmodule
