// The replicator walks each MSDU from ingress over its group's bitmap and
// gives every member station a slot of two cycles. The first cycle reads the
// station and sequence entries, and the second admits or defers the copy
// against the user's occupancy and limit and writes the sequence entry back.
// An admitted copy goes to the queues as a header word and then a pointer
// word. Register accesses to the tables take whole slots, and bitmap
// registers use the bitmap port while no walk is fetching.
module fm_replicator
  import fm_pkg::*;
(
  input  logic clk,
  input  logic rst,
  input  logic scan_en,

  // MSDUs from ingress
  input  logic msdu_valid,
  output logic msdu_ready,
  input  logic [SLOT_W-1:0] msdu_slot,
  input  logic [GROUP_W-1:0] msdu_group,
  input  logic [AC_W-1:0] msdu_ac,
  input  logic [LENGTH_W-1:0] msdu_length,
  input  logic [PAGE_W-1:0] msdu_page,

  // Reference events
  output logic copy_admit_valid,
  output logic [SLOT_W-1:0] copy_admit_slot,
  output logic walk_end_valid,
  output logic [SLOT_W-1:0] walk_end_slot,
  output logic [COUNT_W-1:0] walk_end_sent,
  output logic [COUNT_W-1:0] walk_end_deferred,

  // Queue writes and releases
  output logic queue_write_valid,
  output logic [USER_W-1:0] queue_write_user,
  output logic [63:0] queue_write_data,
  input  logic release_valid,
  input  logic [USER_W-1:0] release_user,

  // Register bus
  input  logic cfg_valid,
  input  logic cfg_we,
  input  logic [11:0] cfg_addr,
  input  logic [31:0] cfg_wdata,
  output logic cfg_ack,
  output logic [31:0] cfg_rdata
);

  localparam int CHUNKS = 16;
  localparam int CHUNK_BITS = 16;
  localparam logic [LIMIT_W-1:0] LIMIT_MAX = LIMIT_W'(QUEUE_COPIES);

  // Lowest set bit, one-hot
  function automatic logic [15:0] lowest_set(input logic [15:0] bits);
    logic [15:0] below;
    below = {bits[14:0], 1'b0};
    below = below | {below[14:0], 1'b0};
    below = below | {below[13:0], 2'b0};
    below = below | {below[11:0], 4'b0};
    below = below | {below[7:0], 8'b0};
    return bits & ~below;
  endfunction

  // Index of a one-hot vector
  function automatic logic [3:0] one_hot_index(input logic [15:0] one_hot);
    logic [3:0] index;
    index = '0;
    for (int i = 0; i < 16; i++) begin
      index = index | ({4{one_hot[i]}} & 4'(i));
    end
    return index;
  endfunction

  // Slot phase
  // Every slot is two cycles. Table reads and register accesses start when
  // phase is 0, and admission, write-back and slot assignment happen when it
  // is 1, so admissions are never in consecutive cycles.
  logic phase;

  always_ff @(posedge clk) begin
    if (rst) begin
      phase <= 1'b0;
    end else begin
      phase <= ~phase;
    end
  end

  // Register bus decode
  logic cfg_mine;
  logic station_range;
  logic sequence_range;
  logic bitmap_range;
  logic station_low_write;
  logic table_request;
  logic bitmap_request;
  logic local_request;

  assign cfg_mine = register_owner(cfg_addr) == OWNER_REPLICATOR;
  assign station_range = cfg_addr[11:9] == 3'b001;
  assign sequence_range = cfg_addr[11:8] == 4'b0100;
  assign bitmap_range = cfg_addr[11:9] == 3'b100;
  assign station_low_write = station_range & ~cfg_addr[0] & cfg_we;
  assign table_request = cfg_mine & (sequence_range | (station_range & ~station_low_write));
  assign bitmap_request = cfg_mine & bitmap_range;
  assign local_request = cfg_mine & ~table_request & ~bitmap_request;

  // Pending register accesses
  logic table_pending;
  logic bitmap_pending;
  logic local_pending;
  logic slot_register;
  logic bitmap_register_slot;
  logic local_done;
  logic table_done;
  logic bitmap_done;

  assign local_done = local_pending & phase;
  assign table_done = slot_register & phase;
  assign bitmap_done = bitmap_register_slot & phase;

  always_ff @(posedge clk) begin
    if (rst) begin
      table_pending <= 1'b0;
      bitmap_pending <= 1'b0;
      local_pending <= 1'b0;
    end else if (cfg_valid) begin
      table_pending <= table_request;
      bitmap_pending <= bitmap_request;
      local_pending <= local_request;
    end else if (phase) begin
      table_pending <= 1'b0;
      bitmap_pending <= 1'b0;
      local_pending <= 1'b0;
    end
  end

  // Walk control
  logic accept;
  logic walk_active;
  logic fetch_pending;
  logic bitmap_fetch_slot;
  logic walk_loaded;
  logic walk_finish;
  logic walk_end;

  assign accept = msdu_valid & msdu_ready;

  always_ff @(posedge clk) begin
    if (rst) begin
      walk_active <= 1'b0;
      msdu_ready <= 1'b0;
      fetch_pending <= 1'b0;
    end else begin
      walk_active <= accept | (walk_active & ~walk_end);
      msdu_ready <= ~accept & ~(walk_active & ~walk_end);
      fetch_pending <= accept | (fetch_pending & ~(phase & ~bitmap_pending));
    end
  end

  // MSDU fields
  logic walk_clk;
  logic [SLOT_W-1:0] walk_slot;
  logic [GROUP_W-1:0] walk_group;
  logic [AC_W-1:0] walk_ac;
  logic [LENGTH_W-1:0] walk_length;
  logic [PAGE_W-1:0] walk_page;

  fm_clock_gate u_walk_gate (
    .clk(clk),
    .enable(accept),
    .scan_en(scan_en),
    .gated_clk(walk_clk)
  );

  always_ff @(posedge walk_clk) begin
    walk_slot <= msdu_slot;
    walk_group <= msdu_group;
    walk_ac <= msdu_ac;
    walk_length <= msdu_length;
    walk_page <= msdu_page;
  end

  assign copy_admit_slot = walk_slot;
  assign walk_end_slot = walk_slot;

  // Bitmap port
  logic bitmap_enable;
  logic [GROUP_W-1:0] bitmap_address;
  logic [STATIONS-1:0] bitmap_write_data;
  logic [STATIONS-1:0] bitmap_read_data;
  logic [2:0] bitmap_word;

  assign bitmap_word = cfg_addr[2:0];
  assign bitmap_enable = ~rst & ((~phase & (bitmap_fetch_slot | bitmap_register_slot)) | (phase & bitmap_register_slot & cfg_we));
  assign bitmap_address = bitmap_fetch_slot ? walk_group : cfg_addr[8:3];

  // One word replaced, the rest kept
  always_comb begin
    for (int word = 0; word < STATIONS / 32; word++) begin
      if (bitmap_word == 3'(word)) begin
        bitmap_write_data[32*word +: 32] = cfg_wdata;
      end else begin
        bitmap_write_data[32*word +: 32] = bitmap_read_data[32*word +: 32];
      end
    end
  end

  fm_sram_bitmap u_bitmap (
    .clk(clk),
    .enable(bitmap_enable),
    .write(phase),
    .address(bitmap_address),
    .write_data(bitmap_write_data),
    .read_data(bitmap_read_data)
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      bitmap_fetch_slot <= 1'b0;
      bitmap_register_slot <= 1'b0;
    end else if (phase) begin
      bitmap_fetch_slot <= fetch_pending & ~bitmap_pending;
      bitmap_register_slot <= bitmap_pending;
    end
  end

  // Member search
  // The bitmap is held for the whole walk. The lowest 16-station chunk that
  // still has members is copied into the work register whenever that is
  // empty, and the lowest member of the work register is found and cleared
  // when phase is 1. A chunk that runs out is replaced in the cycle between
  // two searches, so every slot of the walk gets a member.
  logic remaining_clk;
  logic [STATIONS-1:0] remaining;
  logic [CHUNKS-1:0] loaded_chunks;
  logic [CHUNKS-1:0] chunks_left;
  logic [CHUNKS-1:0] chunk_one_hot;
  logic [CHUNK_BITS-1:0] chunk_bits;
  logic take_chunk;
  logic [CHUNK_BITS-1:0] work_bits;
  logic [3:0] work_index;
  logic work_any;
  logic [CHUNK_BITS-1:0] bit_one_hot;
  logic [STA_W-1:0] found_station;
  logic search;
  logic walk_load;

  assign walk_load = phase & bitmap_fetch_slot;

  fm_clock_gate u_remaining_gate (
    .clk(clk),
    .enable(walk_load),
    .scan_en(scan_en),
    .gated_clk(remaining_clk)
  );

  always_ff @(posedge remaining_clk) begin
    remaining <= bitmap_read_data;
  end

  always_comb begin
    for (int c = 0; c < CHUNKS; c++) begin
      loaded_chunks[c] = |bitmap_read_data[CHUNK_BITS*c +: CHUNK_BITS];
    end
  end

  // Chunk step
  assign chunk_one_hot = lowest_set(chunks_left);

  always_comb begin
    chunk_bits = '0;
    for (int c = 0; c < CHUNKS; c++) begin
      chunk_bits = chunk_bits | ({CHUNK_BITS{chunk_one_hot[c]}} & remaining[CHUNK_BITS*c +: CHUNK_BITS]);
    end
  end

  // Member step
  assign work_any = |work_bits;
  assign bit_one_hot = lowest_set(work_bits);
  assign found_station = {work_index, one_hot_index(bit_one_hot)};

  // A member found when phase is 1 starts its slot in the next cycle. A
  // pending table access takes that slot instead, and the search waits.
  assign search = phase & walk_loaded & work_any & ~table_pending;
  assign take_chunk = walk_loaded & ~work_any & |chunks_left;
  assign walk_finish = phase & walk_loaded & ~work_any & ~|chunks_left;

  always_ff @(posedge clk) begin
    if (walk_load) begin
      chunks_left <= loaded_chunks;
    end else if (take_chunk) begin
      chunks_left <= chunks_left & ~chunk_one_hot;
    end
  end

  always_ff @(posedge clk) begin
    if (walk_load) begin
      work_bits <= '0;
    end else if (take_chunk) begin
      work_bits <= chunk_bits;
      work_index <= one_hot_index(chunk_one_hot);
    end else if (search) begin
      work_bits <= work_bits & ~bit_one_hot;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      walk_loaded <= 1'b0;
      walk_end <= 1'b0;
    end else begin
      if (phase) begin
        walk_loaded <= bitmap_fetch_slot | (walk_loaded & ~walk_finish);
      end
      walk_end <= walk_finish;
    end
  end

  // Slot assignment
  logic slot_member;
  logic [STA_W-1:0] slot_station;

  always_ff @(posedge clk) begin
    if (rst) begin
      slot_member <= 1'b0;
      slot_register <= 1'b0;
    end else if (phase) begin
      slot_member <= search;
      slot_register <= table_pending;
    end
  end

  always_ff @(posedge clk) begin
    if (search) begin
      slot_station <= found_station;
    end
  end

  // Station and sequence tables
  logic station_enable;
  logic station_write;
  logic [STA_W-1:0] station_address;
  logic [31:0] station_low;
  logic [63:0] station_write_data;
  logic [63:0] station_read_data;
  logic sequence_enable;
  logic sequence_write;
  logic [STA_W-1:0] sequence_address;
  logic [31:0] sequence_update;
  logic [31:0] sequence_write_data;
  logic [31:0] sequence_read_data;

  assign station_enable = ~rst & ~phase & (slot_member | (slot_register & station_range));
  assign station_address = slot_register ? cfg_addr[8:1] : slot_station;
  assign station_write = slot_register & cfg_we;
  assign station_write_data = {8'b0, cfg_wdata[23:0], station_low};

  fm_sram_station u_station (
    .clk(clk),
    .enable(station_enable),
    .write(station_write),
    .address(station_address),
    .write_data(station_write_data),
    .read_data(station_read_data)
  );

  assign sequence_enable = ~rst & (slot_member | (~phase & slot_register & sequence_range));
  assign sequence_write = phase | (slot_register & cfg_we);
  assign sequence_address = slot_register ? cfg_addr[7:0] : slot_station;
  assign sequence_write_data = slot_register ? cfg_wdata : sequence_update;

  fm_sram_sequence u_sequence (
    .clk(clk),
    .enable(sequence_enable),
    .write(sequence_write),
    .address(sequence_address),
    .write_data(sequence_write_data),
    .read_data(sequence_read_data)
  );

  // Admission
  // can_admit is registered when phase is 0 from the occupancy after this
  // cycle's release, and used when phase is 1. Limits change only at the end
  // of a phase-1 cycle, so the decision sees the occupancy and limit of its
  // own cycle, and a release in that cycle counts from the next one.
  logic decide;
  logic admit;
  logic [USER_W-1:0] member_user;
  logic [MCS_W-1:0] member_mcs;
  logic [SEQ_W-1:0] member_sequence;
  logic [DEFER_W-1:0] member_deferred;
  logic [LIMIT_W-1:0] limit [USERS];
  logic [LIMIT_W-1:0] occupancy [USERS];
  logic [USERS-1:0] can_admit;
  logic [USERS-1:0] release_one_hot;
  logic [USERS-1:0] admit_one_hot;

  assign decide = phase & slot_member;
  assign member_user = station_read_data[STA_USER_LSB +: USER_W];
  assign member_mcs = station_read_data[STA_MCS_LSB +: MCS_W];
  assign member_sequence = sequence_read_data[SEQ_NEXT_LSB +: SEQ_W];
  assign member_deferred = sequence_read_data[SEQ_DEFER_LSB +: DEFER_W];
  assign admit = decide & can_admit[member_user];

  always_comb begin
    if (admit) begin
      sequence_update = {member_deferred, member_sequence + 1'b1};
    end else begin
      sequence_update = {member_deferred + 1'b1, member_sequence};
    end
  end

  always_comb begin
    for (int u = 0; u < USERS; u++) begin
      release_one_hot[u] = release_valid & (release_user == USER_W'(u));
      admit_one_hot[u] = admit & (member_user == USER_W'(u));
    end
  end

  always_ff @(posedge clk) begin
    for (int u = 0; u < USERS; u++) begin
      if (release_one_hot[u]) begin
        can_admit[u] <= (occupancy[u] <= limit[u]);
      end else begin
        can_admit[u] <= (occupancy[u] < limit[u]);
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int u = 0; u < USERS; u++) begin
      if (rst) begin
        occupancy[u] <= '0;
      end else if (admit_one_hot[u] & ~release_one_hot[u]) begin
        occupancy[u] <= occupancy[u] + 1'b1;
      end else if (release_one_hot[u] & ~admit_one_hot[u]) begin
        occupancy[u] <= occupancy[u] - 1'b1;
      end
    end
  end

  // Descriptor words
  logic queue_clk;
  logic queue_load;
  logic [MCS_W-1:0] pointer_mcs;
  logic [STA_W-1:0] pointer_station;
  logic [63:0] header_word;
  logic [63:0] pointer_word;

  always_comb begin
    header_word = '0;
    header_word[HDR_RA_LSB +: 48] = station_read_data[STA_RA_LSB +: 48];
    header_word[HDR_SEQ_LSB +: SEQ_W] = member_sequence;
    header_word[HDR_AC_LSB +: AC_W] = walk_ac;
  end

  always_comb begin
    pointer_word = '0;
    pointer_word[PTR_SLOT_LSB +: SLOT_W] = walk_slot;
    pointer_word[PTR_PAGE_LSB +: PAGE_W] = walk_page;
    pointer_word[PTR_LENGTH_LSB +: LENGTH_W] = walk_length;
    pointer_word[PTR_STA_LSB +: STA_W] = pointer_station;
    pointer_word[PTR_MCS_LSB +: MCS_W] = pointer_mcs;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      copy_admit_valid <= 1'b0;
      queue_write_valid <= 1'b0;
    end else begin
      copy_admit_valid <= admit;
      queue_write_valid <= admit | copy_admit_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (decide) begin
      queue_write_user <= member_user;
      pointer_mcs <= member_mcs;
      pointer_station <= slot_station;
    end
  end

  assign queue_load = decide | copy_admit_valid;

  fm_clock_gate u_queue_gate (
    .clk(clk),
    .enable(queue_load),
    .scan_en(scan_en),
    .gated_clk(queue_clk)
  );

  always_ff @(posedge queue_clk) begin
    if (copy_admit_valid) begin
      queue_write_data <= pointer_word;
    end else begin
      queue_write_data <= header_word;
    end
  end

  // Decision counts
  logic decided;
  logic decided_admit;

  always_ff @(posedge clk) begin
    if (rst) begin
      decided <= 1'b0;
    end else begin
      decided <= decide;
    end
  end

  always_ff @(posedge clk) begin
    if (decide) begin
      decided_admit <= admit;
    end
  end

  always_ff @(posedge clk) begin
    if (rst | accept) begin
      walk_end_sent <= '0;
      walk_end_deferred <= '0;
    end else if (decided & decided_admit) begin
      walk_end_sent <= walk_end_sent + 1'b1;
    end else if (decided) begin
      walk_end_deferred <= walk_end_deferred + 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      walk_end_valid <= 1'b0;
    end else begin
      walk_end_valid <= walk_end;
    end
  end

  // Block counters
  logic copies_clk;
  logic deferred_clk;
  logic copies_enable;
  logic deferred_enable;
  logic [31:0] copies;
  logic [31:0] deferred;

  assign copies_enable = (decided & decided_admit) | rst;
  assign deferred_enable = (decided & ~decided_admit) | rst;

  fm_clock_gate u_copies_gate (
    .clk(clk),
    .enable(copies_enable),
    .scan_en(scan_en),
    .gated_clk(copies_clk)
  );

  always_ff @(posedge copies_clk) begin
    if (rst) begin
      copies <= '0;
    end else begin
      copies <= copies + 1'b1;
    end
  end

  fm_clock_gate u_deferred_gate (
    .clk(clk),
    .enable(deferred_enable),
    .scan_en(scan_en),
    .gated_clk(deferred_clk)
  );

  always_ff @(posedge deferred_clk) begin
    if (rst) begin
      deferred <= '0;
    end else begin
      deferred <= deferred + 1'b1;
    end
  end

  // User counters and limits
  // One select and one incrementer serve all sixteen deferred counters and
  // their register reads. Counts are taken when phase is 0 and reads are
  // answered when it is 1, so the two never meet.
  logic [31:0] user_deferred [USERS];
  logic [USER_W-1:0] user_deferred_index;
  logic [31:0] user_deferred_selected;
  logic [31:0] user_deferred_next;
  logic [LIMIT_W-1:0] limit_next;
  logic limit_write;

  always_ff @(posedge clk) begin
    if (phase) begin
      user_deferred_index <= member_user;
    end else begin
      user_deferred_index <= cfg_addr[3:0];
    end
  end

  assign user_deferred_selected = user_deferred[user_deferred_index];
  assign user_deferred_next = rst ? '0 : user_deferred_selected + 1'b1;
  assign limit_write = local_done & cfg_we & (cfg_addr[11:4] == REG_LIMIT_BASE[11:4]);

  always_comb begin
    if (rst) begin
      limit_next = LIMIT_MAX;
    end else if (cfg_wdata > 32'(QUEUE_COPIES)) begin
      limit_next = LIMIT_MAX;
    end else begin
      limit_next = cfg_wdata[LIMIT_W-1:0];
    end
  end

  for (genvar u = 0; u < USERS; u++) begin : g_user
    logic user_deferred_clk;
    logic user_deferred_enable;
    logic limit_clk;
    logic limit_enable;
    logic [31:0] deferred_count;
    logic [LIMIT_W-1:0] limit_value;

    assign user_deferred_enable = (decided & ~decided_admit & (user_deferred_index == USER_W'(u))) | rst;
    assign limit_enable = (limit_write & (cfg_addr[3:0] == USER_W'(u))) | rst;

    fm_clock_gate u_deferred_gate (
      .clk(clk),
      .enable(user_deferred_enable),
      .scan_en(scan_en),
      .gated_clk(user_deferred_clk)
    );

    always_ff @(posedge user_deferred_clk) begin
      deferred_count <= user_deferred_next;
    end

    assign user_deferred[u] = deferred_count;

    fm_clock_gate u_limit_gate (
      .clk(clk),
      .enable(limit_enable),
      .scan_en(scan_en),
      .gated_clk(limit_clk)
    );

    always_ff @(posedge limit_clk) begin
      limit_value <= limit_next;
    end

    assign limit[u] = limit_value;
  end

  // Held station low word
  logic station_low_clk;
  logic station_low_load;

  assign station_low_load = local_done & station_low_write;

  fm_clock_gate u_station_low_gate (
    .clk(clk),
    .enable(station_low_load),
    .scan_en(scan_en),
    .gated_clk(station_low_clk)
  );

  always_ff @(posedge station_low_clk) begin
    station_low <= cfg_wdata;
  end

  // Register read data
  logic [31:0] local_read_data;
  logic [31:0] table_read_data;
  logic [31:0] bitmap_read_word;
  logic [3:0] register_index;

  assign register_index = cfg_addr[3:0];

  always_comb begin
    local_read_data = '0;
    case (cfg_addr[11:4])
      8'h00: begin
        if (cfg_addr == REG_COPIES) begin
          local_read_data = copies;
        end else if (cfg_addr == REG_DEFERRED) begin
          local_read_data = deferred;
        end
      end
      REG_LIMIT_BASE[11:4]: begin
        local_read_data = 32'(limit[register_index]);
      end
      REG_USER_DEFERRED_BASE[11:4]: begin
        local_read_data = user_deferred_selected;
      end
      REG_OCCUPANCY_BASE[11:4]: begin
        local_read_data = 32'(occupancy[register_index]);
      end
      default: begin
        local_read_data = '0;
      end
    endcase
  end

  always_comb begin
    if (sequence_range) begin
      table_read_data = sequence_read_data;
    end else if (cfg_addr[0]) begin
      table_read_data = {8'b0, station_read_data[55:32]};
    end else begin
      table_read_data = station_read_data[31:0];
    end
  end

  assign bitmap_read_word = bitmap_read_data[32*bitmap_word +: 32];

  always_ff @(posedge clk) begin
    if (rst) begin
      cfg_ack <= 1'b0;
      cfg_rdata <= '0;
    end else begin
      cfg_ack <= local_done | table_done | bitmap_done;
      cfg_rdata <= {32{~cfg_we}} & (({32{local_done}} & local_read_data) | ({32{table_done}} & table_read_data) | ({32{bitmap_done}} & bitmap_read_word));
    end
  end

endmodule
