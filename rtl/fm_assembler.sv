// Assembler: stages the payload of every user's oldest planned copy and answers
// the PHY's word requests. Each user fetches its copy's two queue words, then
// reads its payload two lines at a time into eight words of staging, and the
// user being asked for goes first on its banks. A request is registered, its
// word is picked in two stages (sixteen users to four, then four to one) and it
// leaves from output registers four cycles after it was on the pins.
module fm_assembler
  import fm_pkg::*;
(
  input  logic clk,
  input  logic rst,
  input  logic rst_next,
  input  logic scan_en,
  input  logic [USERS-1:0] copy_planned,
  output logic read_valid,
  input  logic read_ready,
  output logic [USER_W-1:0] read_user,
  output logic read_word,
  input  logic data_valid,
  input  logic [USER_W-1:0] data_user,
  input  logic data_word,
  input  logic [63:0] data,
  output logic release_valid,
  output logic [USER_W-1:0] release_user,
  output logic [SLOT_W-1:0] release_slot,
  output logic [BANKS-1:0] buf_rd_valid,
  output logic [BANKS*ROW_W-1:0] buf_rd_row,
  input  logic [BANKS*128-1:0] buf_rd_data,
  output logic [PAGE_W-1:0] chain_page,
  input  logic [PAGE_W-1:0] chain_next,
  input  logic phy_req_valid,
  input  logic [USER_W-1:0] phy_req_user,
  output logic phy_rsp_valid,
  output logic [USER_W-1:0] phy_rsp_user,
  output logic [63:0] phy_rsp_data,
  output logic phy_rsp_last,
  output logic phy_rsp_underrun
);

  function automatic logic [USERS-1:0] lowest(input logic [USERS-1:0] request);
    logic [USERS-1:0] below;
    below[0] = 1'b0;
    for (int user = 1; user < USERS; user++) begin
      below[user] = below[user-1] | request[user-1];
    end
    return request & ~below;
  endfunction

  function automatic logic [USER_W-1:0] encode(input logic [USERS-1:0] one_hot);
    logic [USER_W-1:0] index;
    index = '0;
    for (int user = 0; user < USERS; user++) begin
      index |= one_hot[user] ? USER_W'(user) : '0;
    end
    return index;
  endfunction

  // Per-user signals
  logic [USERS-1:0] hit;
  logic [USERS-1:0] release_hold;
  logic [USERS-1:0] read_request;
  logic [USERS-1:0] read_pointer;
  logic [USERS-1:0] read_grant;
  logic [USERS-1:0] header_load;
  logic [USERS-1:0] pointer_load;
  logic [USERS-1:0] lookup_request;
  logic [USERS-1:0] lookup_grant;
  logic [USERS-1:0] lookup_done;
  logic [USERS-1:0][PAGE_W-1:0] user_page;
  logic [USERS-1:0] fill_ready;
  logic [USERS-1:0] fill_ready_on_hit;
  logic [USERS-1:0] fill_pair;
  logic [USERS-1:0][ROW_W-1:0] fill_row;
  logic [USERS-1:0] fill_grant;
  logic [USERS-1:0] write_low;
  logic [USERS-1:0] write_high;
  logic [USERS-1:0] busy;
  logic [USERS-1:0] staged;
  logic [USERS-1:0] last;
  logic [USERS-1:0][2:0] tail;
  logic [USERS-1:0][SLOT_W-1:0] msdu_slot;
  logic [USERS-1:0][63:0] word;

  // Request register
  // The request is also kept one-hot, so each user reads its own flop.
  logic request_valid;
  logic [USER_W-1:0] request_user;
  logic [USERS-1:0] request_hit;

  assign request_hit = USERS'(phy_req_valid) << phy_req_user;

  always_ff @(posedge clk) begin
    if (rst) begin
      request_valid <= 1'b0;
      request_user <= '0;
      hit <= '0;
    end else begin
      request_valid <= phy_req_valid;
      request_user <= phy_req_user;
      hit <= request_hit;
    end
  end

  // Queue reads
  logic read_load;
  logic [USERS-1:0] read_pick;

  assign read_load = ~read_valid | read_ready;
  assign read_pick = lowest(read_request);
  assign read_grant = read_load ? read_pick : '0;

  always_ff @(posedge clk) begin
    if (rst) begin
      read_valid <= 1'b0;
    end else if (read_load) begin
      read_valid <= |read_request;
    end
  end

  always_ff @(posedge clk) begin
    if (read_load) begin
      read_user <= encode(read_pick);
      read_word <= |(read_pick & read_pointer);
    end
  end

  // Queue data
  logic header_arrive;
  logic pointer_arrive;
  logic [LENGTH_W-1:0] data_length;
  logic [8:0] pointer_words;
  logic [6:0] pointer_pairs;

  assign header_arrive = data_valid & ~data_word;
  assign pointer_arrive = data_valid & data_word;
  assign header_load = USERS'(header_arrive) << data_user;
  assign pointer_load = USERS'(pointer_arrive) << data_user;
  assign data_length = data[PTR_LENGTH_LSB +: LENGTH_W];
  assign pointer_words = data_length[11:3] + 9'(data_length[2:0] != 3'd0);
  assign pointer_pairs = data_length[11:5] + 7'(data_length[4:0] != 5'd0);

  // Page chain lookups
  logic lookup_valid;
  logic [USER_W-1:0] lookup_user;
  logic [PAGE_W-1:0] lookup_page;

  assign lookup_grant = lowest(lookup_request);

  always_comb begin
    lookup_page = '0;
    for (int user = 0; user < USERS; user++) begin
      lookup_page |= lookup_grant[user] ? user_page[user] : '0;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      lookup_valid <= 1'b0;
    end else begin
      lookup_valid <= |lookup_request;
    end
  end

  always_ff @(posedge clk) begin
    lookup_user <= encode(lookup_grant);
    chain_page <= lookup_page;
  end

  assign lookup_done = USERS'(lookup_valid) << lookup_user;

  // Fields of the user asked for
  logic [ROW_W-1:0] hit_row;
  logic [2:0] hit_tail;
  logic [SLOT_W-1:0] hit_slot;

  always_comb begin
    hit_row = '0;
    hit_tail = '0;
    hit_slot = '0;
    for (int user = 0; user < USERS; user++) begin
      hit_row |= hit[user] ? fill_row[user] : '0;
      hit_tail |= hit[user] ? tail[user] : '0;
      hit_slot |= hit[user] ? msdu_slot[user] : '0;
    end
  end

  // Bank reads, one pair of lines on banks 0-1 and one on banks 2-3
  logic [1:0] read_pair_valid;
  logic [1:0][ROW_W-1:0] read_pair_row;
  logic [1:0][USERS-1:0] pair_grant;
  logic [1:0][2:0] tag_valid;
  logic [1:0][2:0][USER_W-1:0] tag_user;

  for (genvar pair = 0; pair < 2; pair++) begin : g_pair
    logic [USERS-1:0] candidate;
    logic [USERS-1:0] pick;
    logic preferred;
    logic [ROW_W-1:0] pick_row;

    assign candidate = fill_ready & (pair == 1 ? fill_pair : ~fill_pair);
    assign pick = lowest(candidate);
    assign preferred = |(hit & fill_ready_on_hit & (pair == 1 ? fill_pair : ~fill_pair));
    assign pair_grant[pair] = preferred ? hit : pick;

    always_comb begin
      pick_row = '0;
      for (int user = 0; user < USERS; user++) begin
        pick_row |= pick[user] ? fill_row[user] : '0;
      end
    end

    always_ff @(posedge clk) begin
      if (rst) begin
        read_pair_valid[pair] <= 1'b0;
        tag_valid[pair] <= '0;
      end else begin
        read_pair_valid[pair] <= |pair_grant[pair];
        tag_valid[pair] <= {tag_valid[pair][1:0], |pair_grant[pair]};
      end
    end

    // Read data land in staging three cycles after the grant
    always_ff @(posedge clk) begin
      read_pair_row[pair] <= preferred ? hit_row : pick_row;
      tag_user[pair][0] <= preferred ? request_user : encode(pick);
      tag_user[pair][1] <= tag_user[pair][0];
      tag_user[pair][2] <= tag_user[pair][1];
    end
  end

  assign fill_grant = pair_grant[0] | pair_grant[1];
  assign buf_rd_valid = {read_pair_valid[1], read_pair_valid[1], read_pair_valid[0], read_pair_valid[0]};
  assign buf_rd_row = {read_pair_row[1], read_pair_row[1], read_pair_row[0], read_pair_row[0]};

  // Staging writes
  // Position 7 of every user takes a header or the upper half of bank 3.
  logic header_blocked;
  logic [63:0] top_data;

  assign write_low = USERS'(tag_valid[0][2]) << tag_user[0][2];
  assign write_high = USERS'(tag_valid[1][2]) << tag_user[1][2];
  assign header_blocked = tag_valid[1][2];
  assign top_data = header_blocked ? buf_rd_data[511:448] : data;

  // Releases
  always_ff @(posedge clk) begin
    if (rst) begin
      release_valid <= 1'b0;
    end else begin
      release_valid <= |(hit & busy & staged & last);
    end
  end

  always_ff @(posedge clk) begin
    release_user <= request_user;
    release_slot <= hit_slot;
  end

  // The queue still shows the released copy as planned in this cycle
  assign release_hold = USERS'(release_valid) << release_user;

  // Users
  for (genvar user = 0; user < USERS; user++) begin : g_user
    fm_assembler_user u_user (
      .clk(clk),
      .rst(rst),
      .scan_en(scan_en),
      .copy_planned(copy_planned[user]),
      .release_hold(release_hold[user]),
      .read_request(read_request[user]),
      .read_pointer(read_pointer[user]),
      .read_grant(read_grant[user]),
      .header_load(header_load[user]),
      .header_blocked(header_blocked),
      .pointer_load(pointer_load[user]),
      .pointer_page(data[PTR_PAGE_LSB +: PAGE_W]),
      .pointer_words(pointer_words),
      .pointer_pairs(pointer_pairs),
      .pointer_tail(data_length[2:0]),
      .pointer_slot(data[PTR_SLOT_LSB +: SLOT_W]),
      .lookup_request(lookup_request[user]),
      .page(user_page[user]),
      .lookup_grant(lookup_grant[user]),
      .lookup_done(lookup_done[user]),
      .lookup_next(chain_next),
      .fill_ready(fill_ready[user]),
      .fill_ready_on_hit(fill_ready_on_hit[user]),
      .fill_pair(fill_pair[user]),
      .fill_row(fill_row[user]),
      .fill_grant(fill_grant[user]),
      .write_low(write_low[user]),
      .write_high(write_high[user]),
      .line_data(buf_rd_data[447:0]),
      .top_data(top_data),
      .hit(hit[user]),
      .busy(busy[user]),
      .staged(staged[user]),
      .last(last[user]),
      .tail(tail[user]),
      .msdu_slot(msdu_slot[user]),
      .word(word[user])
    );
  end

  // Select stage: sixteen users to four groups
  logic select_valid;
  logic [USER_W-1:0] select_user;
  logic select_busy;
  logic select_staged;
  logic select_last;
  logic [2:0] select_tail;
  logic [3:0][63:0] select_word;
  logic [3:0][63:0] group_word;
  logic [3:0] member;
  logic select_clock;

  always_ff @(posedge clk) begin
    if (rst) begin
      select_valid <= 1'b0;
      select_busy <= 1'b0;
    end else begin
      select_valid <= request_valid;
      select_busy <= |(hit & busy);
    end
  end

  always_ff @(posedge clk) begin
    select_user <= request_user;
    select_staged <= |(hit & staged);
    select_last <= |(hit & last);
    select_tail <= hit_tail;
  end

  fm_clock_gate u_select_gate (
    .clk(clk),
    .enable(request_valid),
    .scan_en(scan_en),
    .gated_clk(select_clock)
  );

  // One-hot selects, so that three words share one AND-OR cell
  assign member = 4'd1 << request_user[1:0];

  for (genvar group = 0; group < 4; group++) begin : g_group
    always_comb begin
      group_word[group] = '0;
      for (int index = 0; index < 4; index++) begin
        group_word[group] |= member[index] ? word[4*group + index] : '0;
      end
    end

    always_ff @(posedge select_clock) begin
      select_word[group] <= group_word[group];
    end
  end

  // Format stage: four groups to one, bytes past the length cleared
  logic answer;
  logic planned;
  logic [7:0] keep;
  logic [63:0] chosen_word;
  logic format_valid;
  logic [USER_W-1:0] format_user;
  logic [63:0] format_data;
  logic format_last;
  logic format_underrun;

  assign chosen_word = select_word[select_user[3:2]];
  assign answer = select_busy & select_staged;
  assign planned = select_busy | copy_planned[select_user];

  always_comb begin
    for (int byte_index = 0; byte_index < 8; byte_index++) begin
      keep[byte_index] = answer & (~select_last | (select_tail == 3'd0) | (3'(byte_index) < select_tail));
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      format_valid <= 1'b0;
    end else begin
      format_valid <= select_valid;
    end
  end

  always_ff @(posedge clk) begin
    format_user <= select_user;
    format_last <= answer ? select_last : ~planned;
    format_underrun <= ~answer;
    for (int byte_index = 0; byte_index < 8; byte_index++) begin
      format_data[8*byte_index +: 8] <= keep[byte_index] ? chosen_word[8*byte_index +: 8] : 8'd0;
    end
  end

  // Output registers beside the PHY pins
  always_ff @(posedge clk) begin
    phy_rsp_valid <= format_valid & ~rst & ~rst_next;
  end

  always_ff @(posedge clk) begin
    phy_rsp_user <= format_user;
    phy_rsp_data <= format_data;
    phy_rsp_last <= format_last;
    phy_rsp_underrun <= format_underrun;
  end

endmodule
