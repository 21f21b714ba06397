// Ingress takes MSDUs from the DMA stream and keeps the MSDU table. Each beat
// gets its slot and page in the cycle it is taken and reaches the banks
// through a write register and a skid register, so dma_tready can come from a
// flop at full rate. Stored MSDUs go to the replicator in slot order,
// reference events count each MSDU down to done, and a page walker then
// returns its pages to the free set.
module fm_ingress
  import fm_pkg::*;
(
  input  logic clk,
  input  logic rst,
  input  logic rst_next,
  input  logic scan_en,

  // DMA stream
  input  logic dma_tvalid,
  output logic dma_tready,
  input  logic [255:0] dma_tdata,
  input  logic [31:0] dma_tkeep,
  input  logic dma_tlast,
  input  logic [GROUP_W-1:0] dma_tuser_group,
  input  logic [AC_W-1:0] dma_tuser_ac,

  // Payload buffer writes
  output logic buf_wr_valid,
  input  logic buf_wr_ready,
  output logic [LINE_W-1:0] buf_wr_line,
  output logic [255:0] buf_wr_data,

  // Hand-over to the replicator
  output logic rep_msdu_valid,
  input  logic rep_msdu_ready,
  output logic [SLOT_W-1:0] rep_msdu_slot,
  output logic [GROUP_W-1:0] rep_msdu_group,
  output logic [AC_W-1:0] rep_msdu_ac,
  output logic [LENGTH_W-1:0] rep_msdu_length,
  output logic [PAGE_W-1:0] rep_msdu_page,

  // Reference events
  input  logic copy_admit_valid,
  input  logic [SLOT_W-1:0] copy_admit_slot,
  input  logic walk_end_valid,
  input  logic [SLOT_W-1:0] walk_end_slot,
  input  logic [COUNT_W-1:0] walk_end_sent,
  input  logic [COUNT_W-1:0] walk_end_deferred,
  input  logic release_valid,
  input  logic [SLOT_W-1:0] release_slot,

  // Page chain lookup
  input  logic [PAGE_W-1:0] chain_page,
  output logic [PAGE_W-1:0] chain_next,

  // Retirement
  input  logic [SLOT_W-1:0] retire_slot,
  output logic retire_done,
  output logic [NUMBER_W-1:0] retire_number,
  output logic [COUNT_W-1:0] retire_sent,
  output logic [COUNT_W-1:0] retire_deferred,
  output logic retire_error,
  input  logic retire_free,

  // Register bus
  input  logic cfg_valid,
  input  logic cfg_we,
  input  logic [11:0] cfg_addr,
  input  logic [31:0] cfg_wdata,
  output logic cfg_ack,
  output logic [31:0] cfg_rdata
);

  // Beats that fit in 2304 bytes, and the page index of the last one
  localparam int STORED_BEATS = MAX_LENGTH / 32;
  localparam int BEAT_W = 7;
  localparam int LAST_PAGE_W = 4;
  localparam logic [LAST_PAGE_W-1:0] LAST_STORED_PAGE = LAST_PAGE_W'(MAX_PAGES_PER_MSDU - 1);

  // Index of the lowest set bit, by a tree of two-way choices
  function automatic logic [5:0] lowest_set(input logic [63:0] bits);
    logic [63:0] any;
    logic [5:0] index [64];
    for (int i = 0; i < 64; i++) begin
      any[i] = bits[i];
      index[i] = 6'(i);
    end
    for (int width = 32; width >= 1; width = width / 2) begin
      for (int i = 0; i < width; i++) begin
        index[i] = any[2*i] ? index[2*i] : index[2*i+1];
        any[i] = any[2*i] | any[2*i+1];
      end
    end
    return index[0];
  endfunction

  // Number of ones in a keep vector, by a tree of adders
  function automatic logic [5:0] keep_count(input logic [31:0] keep);
    logic [5:0] sum [32];
    for (int i = 0; i < 32; i++) begin
      sum[i] = 6'(keep[i]);
    end
    for (int width = 16; width >= 1; width = width / 2) begin
      for (int i = 0; i < width; i++) begin
        sum[i] = sum[2*i] + sum[2*i+1];
      end
    end
    return sum[0];
  endfunction

  // Stream position
  logic beat_take;
  logic msdu_start;
  logic [BEAT_W-1:0] beat_index;
  logic beat_stored;
  logic page_start;
  logic msdu_take;
  logic page_take;
  logic beat_write;

  assign beat_take = dma_tvalid & dma_tready;

  // A saturated index means the beat lies past 2304 bytes
  assign beat_stored = beat_index != BEAT_W'(STORED_BEATS);
  assign page_start = beat_stored & (beat_index[2:0] == 3'd0);
  assign msdu_take = beat_take & msdu_start;
  assign page_take = beat_take & page_start;
  assign beat_write = beat_take & beat_stored;

  logic [BEAT_W-1:0] following_index;
  logic following_page_start;
  logic next_msdu_start;
  logic next_page_start;

  assign following_index = beat_stored ? beat_index + BEAT_W'(1) : beat_index;
  assign following_page_start = (following_index[2:0] == 3'd0) & (following_index != BEAT_W'(STORED_BEATS));
  assign next_msdu_start = beat_take ? dma_tlast : msdu_start;
  assign next_page_start = beat_take ? (dma_tlast | following_page_start) : page_start;

  always_ff @(posedge clk) begin
    if (rst) begin
      msdu_start <= 1'b1;
      beat_index <= '0;
    end else if (beat_take) begin
      msdu_start <= dma_tlast;
      beat_index <= dma_tlast ? '0 : following_index;
    end
  end

  // Slots in ring order
  // Slots and acceptance numbers both start at 0 and step together, so the
  // slot is the acceptance number modulo 32 and the table keeps only the
  // upper bits of the number.
  localparam int NUMBER_HIGH_W = NUMBER_W - SLOT_W;

  logic [NUMBER_W-1:0] next_number;
  logic [SLOT_W-1:0] next_slot;
  logic [SLOT_W-1:0] msdu_slot;
  logic [SLOT_W:0] free_slots;
  logic [SLOT_W-1:0] beat_slot;

  assign next_slot = next_number[SLOT_W-1:0];
  assign beat_slot = msdu_start ? next_slot : msdu_slot;

  always_ff @(posedge clk) begin
    if (rst) begin
      next_number <= '0;
      msdu_slot <= '0;
      free_slots <= (SLOT_W + 1)'(SLOTS);
    end else begin
      if (msdu_take) begin
        next_number <= next_number + NUMBER_W'(1);
        msdu_slot <= next_slot;
      end
      free_slots <= free_slots - (SLOT_W + 1)'(msdu_take) + (SLOT_W + 1)'(retire_free);
    end
  end

  // Accepted MSDUs
  // The counter runs a cycle behind the stream to keep its carry chain off
  // the DMA inputs.
  logic accept_count;
  logic [31:0] accepted;

  always_ff @(posedge clk) begin
    if (rst) begin
      accept_count <= 1'b0;
      accepted <= '0;
    end else begin
      accept_count <= msdu_take;
      if (accept_count) begin
        accepted <= accepted + 32'd1;
      end
    end
  end

  // Free pages
  logic [PAGES-1:0] page_free;
  logic [PAGE_W:0] free_pages;
  logic [PAGE_W-1:0] next_page;
  logic [PAGE_W-1:0] msdu_page;
  logic [PAGE_W-1:0] beat_page;
  logic [PAGES-1:0] page_taken;
  logic [PAGES-1:0] page_returned;
  logic walk_valid;
  logic [PAGE_W-1:0] walk_page;

  assign next_page = lowest_set(page_free);
  assign beat_page = page_start ? next_page : msdu_page;

  always_comb begin
    page_taken = '0;
    page_taken[next_page] = page_take;
    page_returned = '0;
    page_returned[walk_page] = walk_valid;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      page_free <= '1;
      free_pages <= (PAGE_W + 1)'(PAGES);
      msdu_page <= '0;
    end else begin
      page_free <= (page_free & ~page_taken) | page_returned;
      free_pages <= free_pages - (PAGE_W + 1)'(page_take) + (PAGE_W + 1)'(walk_valid);
      if (page_take) begin
        msdu_page <= next_page;
      end
    end
  end

  // Write register and skid register
  logic write_valid;
  logic write_free;
  logic write_done;
  logic [LINE_W-2:0] write_pair;
  logic write_last;
  logic [SLOT_W-1:0] write_slot;
  logic [255:0] write_data;
  logic skid_valid;
  logic [LINE_W-2:0] skid_pair;
  logic skid_last;
  logic [SLOT_W-1:0] skid_slot;
  logic [255:0] skid_data;
  logic [LINE_W-2:0] beat_pair;
  logic next_skid_valid;
  logic write_clk;
  logic skid_clk;

  assign write_free = ~write_valid | buf_wr_ready;
  assign write_done = write_valid & buf_wr_ready;
  assign beat_pair = {beat_page, beat_index[2:0]};
  assign next_skid_valid = ~write_free & (skid_valid | beat_write);

  always_ff @(posedge clk) begin
    if (rst) begin
      write_valid <= 1'b0;
      skid_valid <= 1'b0;
    end else begin
      write_valid <= ~write_free | skid_valid | beat_write;
      skid_valid <= next_skid_valid;
    end
  end

  fm_clock_gate u_write_gate (
    .clk(clk),
    .enable(write_free),
    .scan_en(scan_en),
    .gated_clk(write_clk)
  );

  always_ff @(posedge write_clk) begin
    if (skid_valid) begin
      write_pair <= skid_pair;
      write_last <= skid_last;
      write_slot <= skid_slot;
      write_data <= skid_data;
    end else begin
      write_pair <= beat_pair;
      write_last <= dma_tlast;
      write_slot <= beat_slot;
      write_data <= dma_tdata;
    end
  end

  fm_clock_gate u_skid_gate (
    .clk(clk),
    .enable(~skid_valid),
    .scan_en(scan_en),
    .gated_clk(skid_clk)
  );

  always_ff @(posedge skid_clk) begin
    skid_pair <= beat_pair;
    skid_last <= dma_tlast;
    skid_slot <= beat_slot;
    skid_data <= dma_tdata;
  end

  assign buf_wr_valid = write_valid;
  assign buf_wr_line = {write_pair, 1'b0};
  assign buf_wr_data = write_data;

  // Stream ready for the next cycle
  // The resource checks are worked out for both outcomes of this cycle's
  // beat, so the late DMA inputs only select between them.
  logic slots_out_idle;
  logic slots_out_taken;
  logic pages_out_idle;
  logic pages_out_taken;
  logic slots_out;
  logic pages_out;

  assign slots_out_idle = (free_slots == '0) & ~retire_free;
  assign slots_out_taken = ((free_slots == (SLOT_W + 1)'(1)) & ~retire_free) | ((free_slots == '0) & retire_free);
  assign pages_out_idle = (free_pages == '0) & ~walk_valid;
  assign pages_out_taken = ((free_pages == (PAGE_W + 1)'(1)) & ~walk_valid) | ((free_pages == '0) & walk_valid);
  assign slots_out = msdu_take ? slots_out_taken : slots_out_idle;
  assign pages_out = page_take ? pages_out_taken : pages_out_idle;

  logic stream_ready_next;

  assign stream_ready_next = rst | (~next_skid_valid & ~(next_msdu_start & slots_out) & ~(next_page_start & pages_out));

  always_ff @(posedge clk) begin
    dma_tready <= stream_ready_next & ~rst_next;
  end

  // Last beat
  logic finish_valid;
  logic [SLOT_W-1:0] finish_slot;
  logic [BEAT_W-1:0] finish_index;
  logic [31:0] finish_keep;
  logic finish_oversize;
  logic [LENGTH_W-1:0] finish_length;
  logic [LAST_PAGE_W-1:0] finish_last_page;
  logic [31:0] dropped;

  always_ff @(posedge clk) begin
    if (rst) begin
      finish_valid <= 1'b0;
    end else begin
      finish_valid <= beat_take & dma_tlast;
    end
  end

  always_ff @(posedge clk) begin
    finish_slot <= beat_slot;
    finish_index <= beat_index;
    finish_keep <= dma_tkeep;
  end

  assign finish_oversize = finish_index == BEAT_W'(STORED_BEATS);
  assign finish_length = {finish_index, 5'd0} + LENGTH_W'(keep_count(finish_keep));
  assign finish_last_page = finish_oversize ? LAST_STORED_PAGE : finish_index[BEAT_W-1:3];

  always_ff @(posedge clk) begin
    if (rst) begin
      dropped <= '0;
    end else if (finish_valid & finish_oversize) begin
      dropped <= dropped + 32'd1;
    end
  end

  // Reference events, registered on arrival
  logic event_admit;
  logic [SLOT_W-1:0] event_admit_slot;
  logic event_end;
  logic [SLOT_W-1:0] event_end_slot;
  logic [COUNT_W-1:0] event_sent;
  logic [COUNT_W-1:0] event_deferred;
  logic event_release;
  logic [SLOT_W-1:0] event_release_slot;

  always_ff @(posedge clk) begin
    if (rst) begin
      event_admit <= 1'b0;
      event_end <= 1'b0;
      event_release <= 1'b0;
    end else begin
      event_admit <= copy_admit_valid;
      event_end <= walk_end_valid;
      event_release <= release_valid;
    end
  end

  always_ff @(posedge clk) begin
    event_admit_slot <= copy_admit_slot;
    event_end_slot <= walk_end_slot;
    event_sent <= walk_end_sent;
    event_deferred <= walk_end_deferred;
    event_release_slot <= release_slot;
  end

  // Hand-over pointer and the slot retired next
  logic [SLOT_W-1:0] handover_slot;
  logic handover_step;
  logic [SLOT_W-1:0] retired_slot;

  always_ff @(posedge clk) begin
    if (rst) begin
      handover_slot <= '0;
      retired_slot <= '0;
    end else begin
      if (handover_step) begin
        handover_slot <= handover_slot + SLOT_W'(1);
      end
      if (retire_free) begin
        retired_slot <= retired_slot + SLOT_W'(1);
      end
    end
  end

  // Page walker selection
  logic walk_load;
  logic [SLOTS-1:0] table_pending;
  logic pending_any;
  logic [SLOT_W-1:0] pending_slot;

  assign pending_slot = SLOT_W'(lowest_set({32'd0, table_pending}));
  assign pending_any = |table_pending;

  // Slot decoders
  logic [SLOTS-1:0] start_hits;
  logic [SLOTS-1:0] finish_hits;
  logic [SLOTS-1:0] admit_hits;
  logic [SLOTS-1:0] end_hits;
  logic [SLOTS-1:0] release_hits;
  logic [SLOTS-1:0] write_hits;
  logic [SLOTS-1:0] handover_select;
  logic [SLOTS-1:0] handover_hits;
  logic [SLOTS-1:0] retire_select;
  logic [SLOTS-1:0] retire_hits;
  logic [SLOTS-1:0] walk_hits;

  assign start_hits = msdu_take ? SLOTS'(1) << next_slot : '0;
  assign finish_hits = finish_valid ? SLOTS'(1) << finish_slot : '0;
  assign admit_hits = event_admit ? SLOTS'(1) << event_admit_slot : '0;
  assign end_hits = event_end ? SLOTS'(1) << event_end_slot : '0;
  assign release_hits = event_release ? SLOTS'(1) << event_release_slot : '0;
  assign write_hits = (write_done & write_last) ? SLOTS'(1) << write_slot : '0;
  assign handover_select = SLOTS'(1) << handover_slot;
  assign handover_hits = handover_select & {SLOTS{handover_step}};
  assign retire_select = SLOTS'(1) << retire_slot;
  assign retire_hits = SLOTS'(retire_free) << retired_slot;
  assign walk_hits = SLOTS'(walk_load & pending_any) << pending_slot;

  // MSDU table, read as three records
  localparam int HANDOVER_W = 2 + GROUP_W + AC_W + LENGTH_W + PAGE_W;
  localparam int WALK_W = PAGE_W + LAST_PAGE_W;
  localparam int RETIRE_W = 2 + NUMBER_HIGH_W + 2 * COUNT_W;

  logic [SLOTS*HANDOVER_W-1:0] handover_entries;
  logic [SLOTS*WALK_W-1:0] walk_entries;
  logic [SLOTS*RETIRE_W-1:0] retire_entries;

  for (genvar slot = 0; slot < SLOTS; slot++) begin : g_slot
    logic finish_hit;
    logic end_hit;
    logic oversize_hit;
    logic start_clk;
    logic finish_clk;
    logic result_clk;
    logic [GROUP_W-1:0] group;
    logic [AC_W-1:0] ac;
    logic [NUMBER_HIGH_W-1:0] number_high;
    logic [PAGE_W-1:0] first_page;
    logic [LENGTH_W-1:0] length;
    logic [LAST_PAGE_W-1:0] last_page;
    logic error;
    logic [COUNT_W-1:0] sent;
    logic [COUNT_W-1:0] deferred;
    logic [COUNT_W-1:0] count;
    logic [1:0] count_step;
    logic [COUNT_W-1:0] count_next;
    logic count_zero;
    logic stored;
    logic done;
    logic pending;

    assign finish_hit = finish_hits[slot];
    assign end_hit = end_hits[slot];
    assign oversize_hit = finish_hit & finish_oversize;

    // Fields of the first beat
    fm_clock_gate u_start_gate (
      .clk(clk),
      .enable(start_hits[slot]),
      .scan_en(scan_en),
      .gated_clk(start_clk)
    );

    always_ff @(posedge start_clk) begin
      group <= dma_tuser_group;
      ac <= dma_tuser_ac;
      number_high <= next_number[NUMBER_W-1:SLOT_W];
      first_page <= next_page;
    end

    // Fields of the last beat
    fm_clock_gate u_finish_gate (
      .clk(clk),
      .enable(finish_hit),
      .scan_en(scan_en),
      .gated_clk(finish_clk)
    );

    always_ff @(posedge finish_clk) begin
      length <= finish_length;
      last_page <= finish_last_page;
      error <= finish_oversize;
    end

    // Walk result
    fm_clock_gate u_result_gate (
      .clk(clk),
      .enable(end_hit),
      .scan_en(scan_en),
      .gated_clk(result_clk)
    );

    always_ff @(posedge result_clk) begin
      sent <= event_sent;
      deferred <= event_deferred;
    end

    // Reference count, from -2 to +1 a cycle
    // The walk's own reference is set when the last beat is finished. No
    // event can reach the MSDU before its hand-over, so this is the same as
    // setting it at the hand-over.
    assign count_step = 2'(admit_hits[slot]) - 2'(end_hit) - 2'(release_hits[slot]);
    assign count_next = count + {{(COUNT_W - 2){count_step[1]}}, count_step};
    assign count_zero = (end_hit | release_hits[slot]) & (count_next == '0);

    always_ff @(posedge clk) begin
      if (finish_hit) begin
        count <= {{(COUNT_W - 1){1'b0}}, ~finish_oversize};
      end else begin
        count <= count_next;
      end
    end

    // Stored, done and waiting for the page walker
    // An oversize MSDU is done once its last beat is taken, and is marked
    // stored so that the hand-over pointer steps over it.
    always_ff @(posedge clk) begin
      if (rst) begin
        stored <= 1'b0;
        done <= 1'b0;
        pending <= 1'b0;
      end else begin
        if (handover_hits[slot]) begin
          stored <= 1'b0;
        end else if (write_hits[slot] | oversize_hit) begin
          stored <= 1'b1;
        end
        if (retire_hits[slot]) begin
          done <= 1'b0;
        end else if (count_zero | oversize_hit) begin
          done <= 1'b1;
        end
        if (walk_hits[slot]) begin
          pending <= 1'b0;
        end else if (count_zero | oversize_hit) begin
          pending <= 1'b1;
        end
      end
    end

    assign table_pending[slot] = pending;
    assign handover_entries[slot*HANDOVER_W +: HANDOVER_W] = {stored, error, group, ac, length, first_page};
    assign walk_entries[slot*WALK_W +: WALK_W] = {first_page, last_page};
    assign retire_entries[slot*RETIRE_W +: RETIRE_W] = {done & ~pending, error, number_high, sent, deferred};
  end

  // Hand-over
  logic handover_stored;
  logic handover_error;
  logic [GROUP_W-1:0] handover_group;
  logic [AC_W-1:0] handover_ac;
  logic [LENGTH_W-1:0] handover_length;
  logic [PAGE_W-1:0] handover_page;
  logic handover_free;
  logic rep_clk;

  fm_onehot_select #(
    .COUNT(SLOTS),
    .WIDTH(HANDOVER_W)
  ) u_handover_select (
    .select(handover_select),
    .entries(handover_entries),
    .value({handover_stored, handover_error, handover_group, handover_ac, handover_length, handover_page})
  );

  assign handover_free = ~rep_msdu_valid | rep_msdu_ready;
  assign handover_step = handover_free & handover_stored;

  always_ff @(posedge clk) begin
    if (rst) begin
      rep_msdu_valid <= 1'b0;
    end else if (handover_free) begin
      rep_msdu_valid <= handover_stored & ~handover_error;
    end
  end

  fm_clock_gate u_rep_gate (
    .clk(clk),
    .enable(handover_step),
    .scan_en(scan_en),
    .gated_clk(rep_clk)
  );

  always_ff @(posedge rep_clk) begin
    rep_msdu_slot <= handover_slot;
    rep_msdu_group <= handover_group;
    rep_msdu_ac <= handover_ac;
    rep_msdu_length <= handover_length;
    rep_msdu_page <= handover_page;
  end

  // Page chain
  logic [PAGES*PAGE_W-1:0] chain;
  logic chain_write;
  logic [PAGES-1:0] chain_hits;

  assign chain_write = page_take & ~msdu_start;
  assign chain_hits = PAGES'(chain_write) << msdu_page;

  for (genvar page = 0; page < PAGES; page++) begin : g_chain
    logic chain_clk;
    logic [PAGE_W-1:0] following;

    fm_clock_gate u_chain_gate (
      .clk(clk),
      .enable(chain_hits[page]),
      .scan_en(scan_en),
      .gated_clk(chain_clk)
    );

    always_ff @(posedge chain_clk) begin
      following <= next_page;
    end

    assign chain[page*PAGE_W +: PAGE_W] = following;
  end

  fm_onehot_select #(
    .COUNT(PAGES),
    .WIDTH(PAGE_W)
  ) u_chain_select (
    .select(PAGES'(1) << chain_page),
    .entries(chain),
    .value(chain_next)
  );

  // Page walker
  // The walker returns one page a cycle and loads the next done MSDU in the
  // cycle of its last page. Once loaded, the MSDU needs no table field, so
  // its slot may retire.
  logic [LAST_PAGE_W-1:0] walk_left;
  logic [PAGE_W-1:0] walk_first_page;
  logic [LAST_PAGE_W-1:0] walk_last_page;
  logic [PAGE_W-1:0] walk_following;

  fm_onehot_select #(
    .COUNT(SLOTS),
    .WIDTH(WALK_W)
  ) u_walk_select (
    .select(walk_hits),
    .entries(walk_entries),
    .value({walk_first_page, walk_last_page})
  );

  fm_onehot_select #(
    .COUNT(PAGES),
    .WIDTH(PAGE_W)
  ) u_walk_chain_select (
    .select(page_returned),
    .entries(chain),
    .value(walk_following)
  );

  assign walk_load = ~walk_valid | (walk_left == '0);

  always_ff @(posedge clk) begin
    if (rst) begin
      walk_valid <= 1'b0;
    end else if (walk_load) begin
      walk_valid <= pending_any;
    end
  end

  always_ff @(posedge clk) begin
    if (walk_load) begin
      walk_page <= walk_first_page;
      walk_left <= walk_last_page;
    end else begin
      walk_page <= walk_following;
      walk_left <= walk_left - LAST_PAGE_W'(1);
    end
  end

  // Retirement answer
  logic [NUMBER_HIGH_W-1:0] retire_number_high;
  logic [COUNT_W-1:0] retire_entry_sent;
  logic [COUNT_W-1:0] retire_entry_deferred;

  fm_onehot_select #(
    .COUNT(SLOTS),
    .WIDTH(RETIRE_W)
  ) u_retire_select (
    .select(retire_select),
    .entries(retire_entries),
    .value({retire_done, retire_error, retire_number_high, retire_entry_sent, retire_entry_deferred})
  );

  assign retire_number = {retire_number_high, retire_slot};
  assign retire_sent = retire_error ? '0 : retire_entry_sent;
  assign retire_deferred = retire_error ? '0 : retire_entry_deferred;

  // Registers
  logic cfg_mine;
  logic [31:0] cfg_value;

  assign cfg_mine = cfg_valid & (register_owner(cfg_addr) == OWNER_INGRESS);

  always_comb begin
    case (cfg_addr)
      REG_STATUS: cfg_value = {18'd0, free_slots, 1'b0, free_pages};
      REG_ACCEPTED: cfg_value = accepted;
      default: cfg_value = dropped;
    endcase
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      cfg_ack <= 1'b0;
      cfg_rdata <= '0;
    end else begin
      cfg_ack <= cfg_mine;
      cfg_rdata <= (cfg_mine & ~cfg_we) ? cfg_value : '0;
    end
  end

endmodule
