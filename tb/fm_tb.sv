// Self-checking top-level testbench of Fulmar-MUDL
`include "fm_model.sv"

module fm_tb;
  import fm_model::*;

  // Limits of the bench, in cycles of their clock
  localparam int PLAN_TIMEOUT = 400;
  localparam int DMA_STALL_LIMIT = 4000;
  localparam int REG_ACK_LIMIT = 10;
  // The PHY leaves this gap between PPDUs. A real interframe space is
  // thousands of cycles, and 48 is enough to restage all sixteen users, whose
  // next copies are read from the queues only after the previous ones end.
  localparam int PPDU_GAP = 48;
  localparam int PHY_LATENCY = 4;

  // MSDUs that the page test holds at once, leaving slots for eight that wait
  localparam int HELD_LIMIT = 24;

  // PHY modes
  localparam int PHY_OFF = 0;
  localparam int PHY_PPDU = 1;
  localparam int PHY_FREE = 2;
  localparam int PHY_SERIAL = 3;

  // One received plan as the PHY reads it
  class ppdu_record;
    int users [$];
    int left [USERS];
    int total;
    longint first_request;
    longint last_request;

    function new();
      foreach (left[u]) begin
        left[u] = 0;
      end
      total = 0;
      first_request = -1;
      last_request = -1;
    endfunction

    function bit finished();
      foreach (left[u]) begin
        if (left[u] > 0) begin
          return 0;
        end
      end
      return 1;
    endfunction
  endclass

  // Run settings
  string test_name = "workload";
  int seed = 1;
  real core_period = 1.176;
  real reg_period = 10.0;

  // Ports
  logic core_clk = 1'b0;
  logic reg_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic reg_rst_n = 1'b0;
  logic test_mode = 1'b0;
  logic scan_en = 1'b0;
  logic [16:0] scan_in = '0;
  logic [16:0] scan_out;
  logic dma_tvalid = 1'b0;
  logic dma_tready;
  logic [255:0] dma_tdata = '0;
  logic [31:0] dma_tkeep = '0;
  logic dma_tlast = 1'b0;
  logic [5:0] dma_tuser_group = '0;
  logic [1:0] dma_tuser_ac = '0;
  logic reg_req = 1'b0;
  logic reg_we = 1'b0;
  logic [11:0] reg_addr = '0;
  logic [31:0] reg_wdata = '0;
  logic reg_ack;
  logic [31:0] reg_rdata;
  logic phy_plan_req = 1'b0;
  logic phy_plan_valid;
  logic phy_plan_last;
  logic [8:0] phy_plan_symbols;
  logic [1:0] phy_plan_user_valid;
  logic [7:0] phy_plan_user;
  logic [15:0] phy_plan_sta;
  logic [13:0] phy_plan_ru;
  logic [7:0] phy_plan_mcs;
  logic [23:0] phy_plan_length;
  logic phy_req_valid = 1'b0;
  logic [3:0] phy_req_user = '0;
  logic phy_rsp_valid;
  logic [3:0] phy_rsp_user;
  logic [63:0] phy_rsp_data;
  logic phy_rsp_last;
  logic phy_rsp_underrun;
  logic cpl_valid;
  logic cpl_ready = 1'b0;
  logic [31:0] cpl_data;

  fulmar_mudl dut (.*);

  reference model = new();

  // Bench random numbers, independent of the simulator's seed
  int unsigned random_state = 32'h2545_f491;

  function automatic int unsigned random_word();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic int random_below(int count);
    if (count <= 1) begin
      return 0;
    end
    return int'(random_word() % count);
  endfunction

  function automatic bit chance(int percent);
    return random_below(100) < percent;
  endfunction

  function automatic logic [255:0] random_wide();
    logic [255:0] value;
    for (int i = 0; i < 8; i++) begin
      value[32*i +: 32] = random_word();
    end
    return value;
  endfunction

  // Inputs for the next cycle, applied a skew after the edge. Flops behind a
  // clock gate see their clock edge a step after core_clk, and without the
  // skew they could already see the new inputs.
  logic next_dma_tvalid = 1'b0;
  logic [255:0] next_dma_tdata = '0;
  logic [31:0] next_dma_tkeep = '0;
  logic next_dma_tlast = 1'b0;
  logic [5:0] next_dma_tuser_group = '0;
  logic [1:0] next_dma_tuser_ac = '0;
  logic next_cpl_ready = 1'b0;
  logic next_phy_plan_req = 1'b0;
  logic next_phy_req_valid = 1'b0;
  logic [3:0] next_phy_req_user = '0;
  logic next_reg_req = 1'b0;
  logic next_reg_we = 1'b0;
  logic [11:0] next_reg_addr = '0;
  logic [31:0] next_reg_wdata = '0;

  always @(posedge core_clk) begin
    #(0.2 * core_period);
    dma_tvalid = next_dma_tvalid;
    dma_tdata = next_dma_tdata;
    dma_tkeep = next_dma_tkeep;
    dma_tlast = next_dma_tlast;
    dma_tuser_group = next_dma_tuser_group;
    dma_tuser_ac = next_dma_tuser_ac;
    cpl_ready = next_cpl_ready;
    phy_plan_req = next_phy_plan_req;
    phy_req_valid = next_phy_req_valid;
    phy_req_user = next_phy_req_user;
  end

  always @(posedge reg_clk) begin
    #(0.2 * reg_period);
    reg_req = next_reg_req;
    reg_we = next_reg_we;
    reg_addr = next_reg_addr;
    reg_wdata = next_reg_wdata;
  end

  // Clocks
  realtime core_edge_time = -1.0;
  realtime reg_edge_time = -1.0;

  initial begin
    int plus_seed;
    if ($value$plusargs("period_ns=%f", core_period)) begin
    end
    if ($value$plusargs("seed=%d", plus_seed)) begin
      seed = plus_seed;
    end
    #(0.4 + 0.013 * (seed % 7));
    forever begin
      core_edge_time = $realtime;
      core_clk = 1'b1;
      #(core_period / 2.0);
      core_clk = 1'b0;
      #(core_period / 2.0);
    end
  end

  initial begin
    int plus_seed;
    int phase_seed;
    phase_seed = 1;
    if ($value$plusargs("seed=%d", plus_seed)) begin
      phase_seed = plus_seed;
    end
    #(3.217 + 0.731 * (phase_seed % 11));
    forever begin
      reg_edge_time = $realtime;
      reg_clk = 1'b1;
      #(reg_period / 2.0);
      reg_clk = 1'b0;
      #(reg_period / 2.0);
    end
  end

  // Shadows of the reset timing: a reset takes effect three edges after its
  // pin changes, and sync2 is 1 in exactly the cycles in which it is in effect
  logic core_sync0 = 1'b0;
  logic core_sync1 = 1'b0;
  logic core_sync2 = 1'b0;
  logic reg_sync0 = 1'b0;
  logic reg_sync1 = 1'b0;
  logic reg_sync2 = 1'b0;

  always @(posedge core_clk) begin
    core_sync0 <= ~core_rst_n;
    core_sync1 <= core_sync0;
    core_sync2 <= core_sync1;
  end

  always @(posedge reg_clk) begin
    reg_sync0 <= ~reg_rst_n;
    reg_sync1 <= reg_sync0;
    reg_sync2 <= reg_sync1;
  end

  // Failure and the end of a run
  bit finishing = 0;

  function automatic void fail(string why);
    model.fail(why);
  endfunction

  task automatic finish_fail();
    if (!finishing) begin
      finishing = 1;
      $display("BENCH FAIL test %s seed %0d: %s", test_name, seed, model.failure);
      $finish;
    end
  endtask

  // Core-domain state
  longint cycle = 0;
  bit core_checks = 0;
  bit core_reset_active = 0;
  realtime core_reset_start = 0.0;
  int core_resets = 0;
  longint core_reset_end_cycle = 0;

  // The core reset as the design sees it in this cycle. In test mode the
  // pin acts directly, on the next edge.
  bit core_reset_on = 0;
  realtime core_pin_time = -1.0;

  // DMA driver
  msdu_record dma_queue [$];
  msdu_record dma_current = null;
  int dma_beat = 0;
  bit dma_enable = 1;
  bit dma_gating = 1;
  int dma_gap_percent = 10;
  int dma_stall = 0;
  int msdu_count = 0;
  int full_buffer_waits = 0;

  // Completions
  int cpl_ready_percent = 80;
  bit cpl_was_valid = 0;
  bit cpl_was_taken = 0;
  logic [31:0] cpl_was_data = '0;
  int completions_seen = 0;
  logic [SLOTS-1:0] oversize_slots = '0;

  // Plan requests
  bit plan_auto = 0;
  int plan_pulses = 0;
  int plans_received = 0;
  int sixteen_user_plans = 0;
  int plan_sizes [17];

  // PHY reader
  int phy_mode = PHY_OFF;
  ppdu_record ppdus [$];
  int phy_left [USERS];
  int phy_in_flight [USERS];
  int phy_manual [$];
  int phy_pending_user [$];
  longint phy_pending_cycle [$];
  int phy_next_user = 0;
  int phy_order [$];
  int phy_serial_user = -1;
  longint ppdu_gap_until = 0;
  longint window_cycles = 0;
  longint window_words = 0;
  int window_underruns = 0;
  int answers_seen = 0;
  int underruns_seen = 0;
  int nothing_planned_seen = 0;
  int repeat_after_underrun = 0;
  bit last_answer_underrun [USERS];

  // What the core resets found in progress
  int hit_dma = 0;
  int hit_completion = 0;
  int hit_plan = 0;
  int hit_answer = 0;
  int hit_register = 0;

  // Offers made while a reset is in effect, and in the first cycle after it
  bit offer_in_reset = 0;
  bit first_cycle_requests = 0;

  // Reg-domain state
  bit reg_checks = 0;
  bit reg_busy = 0;
  bit reg_ack_before = 0;
  logic [31:0] reg_rdata_before = '0;
  int reg_accesses = 0;
  int reg_abandoned = 0;

  initial begin
    for (int u = 0; u < USERS; u++) begin
      phy_left[u] = 0;
      phy_in_flight[u] = 0;
      last_answer_underrun[u] = 0;
    end
    foreach (plan_sizes[i]) begin
      plan_sizes[i] = 0;
    end
  end

  // Outputs change only right after an edge of their own clock
  always @(dma_tready or phy_plan_valid or phy_plan_last or phy_plan_symbols or phy_plan_user_valid or phy_plan_user
           or phy_plan_sta or phy_plan_ru or phy_plan_mcs or phy_plan_length or phy_rsp_valid or phy_rsp_user
           or phy_rsp_data or phy_rsp_last or phy_rsp_underrun or cpl_valid or cpl_data) begin
    if (core_checks && $realtime != core_edge_time) begin
      fail($sformatf("a core_clk output changed at %0.3f ns, away from the core_clk edge at %0.3f ns", $realtime, core_edge_time));
    end
  end

  always @(reg_ack or reg_rdata) begin
    if (reg_checks && $realtime != reg_edge_time) begin
      fail($sformatf("a reg_clk output changed at %0.3f ns, away from the reg_clk edge at %0.3f ns", $realtime, reg_edge_time));
    end
  end

  // Core domain, every edge
  always @(posedge core_clk) begin
    cycle = cycle + 1;
    core_reset_on = test_mode ? !core_rst_n : core_sync2;
    if (core_reset_on) begin
      core_checks = 1;
    end
    if (core_checks) begin
      model.tick(cycle);
      if (core_reset_on) begin
        core_in_reset();
      end else begin
        if (core_reset_active) begin
          core_reset_active = 0;
          core_reset_end_cycle = cycle;
        end
        core_sample();
      end
    end
    if (model.failed) begin
      finish_fail();
    end
    core_drive();
  end

  // Core reset in effect
  function automatic void core_in_reset();
    bit pin_just_fell;
    pin_just_fell = test_mode && $realtime - core_pin_time < core_period;
    if (!pin_just_fell && (dma_tready || phy_plan_valid || phy_rsp_valid || cpl_valid)) begin
      fail($sformatf("while the core reset is in effect: dma_tready %0d phy_plan_valid %0d phy_rsp_valid %0d cpl_valid %0d",
                     dma_tready, phy_plan_valid, phy_rsp_valid, cpl_valid));
    end
    if (!core_reset_active) begin
      core_reset_active = 1;
      core_reset_start = $realtime;
      core_resets++;
      hit_dma += dma_tvalid;
      hit_completion += cpl_was_valid && !cpl_was_taken;
      hit_plan += model.plan_busy;
      hit_answer += phy_pending_cycle.size() > 0;
      hit_register += host_state != HOST_IDLE;
    end
    model.core_reset();
    model.requests_dropped();

    // drivers restart
    dma_current = null;
    dma_beat = 0;
    dma_stall = 0;
    for (int u = 0; u < USERS; u++) begin
      phy_left[u] = 0;
      phy_in_flight[u] = 0;
      last_answer_underrun[u] = 0;
    end
    ppdus.delete();
    plan_pulses = 0;
    phy_manual.delete();
    phy_order.delete();
    phy_serial_user = -1;
    phy_pending_user.delete();
    phy_pending_cycle.delete();
    cpl_was_valid = 0;
    cpl_was_taken = 0;
  endfunction

  // Sample and check every core port
  function automatic void core_sample();
    bit taken;

    // DMA
    taken = dma_tvalid && dma_tready;
    if (dma_tvalid && !dma_tready) begin
      dma_stall++;
      if (model.pages_surely_used() == PAGES) begin
        full_buffer_waits++;
      end
      if (dma_stall > DMA_STALL_LIMIT) begin
        fail($sformatf("dma_tready held 0 for %0d cycles with a beat offered (%0d slots in use)", dma_stall, model.slots_in_use()));
      end
    end else begin
      dma_stall = 0;
    end
    if (taken) begin
      if (dma_current == null) begin
        fail("bench: beat taken with no MSDU offered");
      end else begin
        dma_beat_taken();
      end
    end

    // PHY answers
    if (phy_rsp_valid) begin
      if (phy_pending_cycle.size() == 0 || phy_pending_cycle[0] + PHY_LATENCY != cycle) begin
        fail($sformatf("phy_rsp_valid for user %0d without a request four cycles before", phy_rsp_user));
      end else begin
        phy_answer();
      end
    end else if (phy_pending_cycle.size() > 0 && phy_pending_cycle[0] + PHY_LATENCY <= cycle) begin
      fail($sformatf("no answer four cycles after the request for user %0d at cycle %0d", phy_pending_user[0], phy_pending_cycle[0]));
    end

    // plans
    if (phy_plan_req) begin
      model.plan_request();
    end
    if (phy_plan_valid) begin
      model.plan_beat(phy_plan_last, phy_plan_symbols, phy_plan_user_valid, phy_plan_user, phy_plan_sta, phy_plan_ru,
                      phy_plan_mcs, phy_plan_length);
      if (phy_plan_last && !model.failed) begin
        plan_received();
      end
    end
    if (model.plan_timed_out(PLAN_TIMEOUT)) begin
      fail($sformatf("plan requested at cycle %0d has no last beat after %0d cycles", model.plan_start, PLAN_TIMEOUT));
    end

    // completions
    if (cpl_was_valid && !cpl_was_taken && (!cpl_valid || cpl_data !== cpl_was_data)) begin
      fail($sformatf("completion %08h withdrawn or changed to %0d/%08h before it was taken", cpl_was_data, cpl_valid, cpl_data));
    end
    if (cpl_valid) begin
      model.completion_offered(cpl_data);
      if (cpl_ready) begin
        oversize_slot_taken();
        model.completion_taken();
        completions_seen++;
      end
    end
    cpl_was_valid = cpl_valid;
    cpl_was_taken = cpl_valid && cpl_ready;
    cpl_was_data = cpl_data;

    // PHY requests
    if (phy_req_valid) begin
      phy_pending_user.push_back(phy_req_user);
      phy_pending_cycle.push_back(cycle);
      model.request_made(phy_req_user);
      phy_in_flight[phy_req_user]++;
      if (last_answer_underrun[phy_req_user]) begin
        repeat_after_underrun++;
        last_answer_underrun[phy_req_user] = 0;
      end
      if (phy_mode == PHY_PPDU && ppdus.size() > 0) begin
        if (ppdus[0].left[phy_req_user] > 0) begin
          if (ppdus[0].first_request < 0) begin
            ppdus[0].first_request = cycle;
          end
          ppdus[0].last_request = cycle;
        end
      end
    end
  endfunction

  // One DMA beat taken
  function automatic void dma_beat_taken();
    if (dma_beat == 0) begin
      model.first_beat(dma_current);
    end
    model.beat_taken(dma_current, dma_beat);
    if (dma_beat == dma_current.beats() - 1) begin
      model.last_beat(dma_current);
      dma_current = null;
      dma_beat = 0;
    end else begin
      dma_beat++;
    end
  endfunction

  // Slots whose oversize MSDU has completed
  function automatic void oversize_slot_taken();
    msdu_record head;
    head = model.completion_head();
    if (head == null) begin
      return;
    end
    if (head.oversize) begin
      oversize_slots[head.slot] = 1'b1;
    end
  endfunction

  // The PHY learns a plan's users and word counts
  function automatic void plan_received();
    ppdu_record ppdu;
    copy_record copy;
    int user;
    ppdu = new();
    foreach (model.users_in_plans[i]) begin
      user = model.users_in_plans[i];
      copy = model.users[user].copies[model.users[user].planned - 1];
      ppdu.users.push_back(user);
      ppdu.left[user] = copy.words();
      ppdu.total += copy.words();
      phy_left[user] += copy.words();
    end
    plans_received++;
    plan_sizes[ppdu.users.size()]++;
    if (ppdu.users.size() == USERS) begin
      sixteen_user_plans++;
    end
    if (ppdu.users.size() > 0) begin
      ppdus.push_back(ppdu);
    end
  endfunction

  // One PHY answer, checked by the model
  function automatic void phy_answer();
    int user;
    longint request_cycle;
    user = phy_pending_user.pop_front();
    request_cycle = phy_pending_cycle.pop_front();
    if (phy_rsp_user != user) begin
      fail($sformatf("answer carries user %0d for a request of user %0d", phy_rsp_user, user));
      return;
    end
    phy_in_flight[user]--;
    answers_seen++;
    if (model.planned_copy(user) == null) begin
      nothing_planned_seen++;
    end
    model.answer(user, phy_rsp_last, phy_rsp_underrun, phy_rsp_data, request_cycle);
    if (phy_rsp_underrun) begin
      if (!phy_rsp_last) begin
        underruns_seen++;
        last_answer_underrun[user] = 1;
        if (phy_mode == PHY_PPDU && ppdus.size() > 0) begin
          if (ppdus[0].left[user] > 0) begin
            window_underruns++;
          end
        end
      end
      return;
    end
    phy_left[user]--;
    foreach (ppdus[k]) begin
      if (ppdus[k].left[user] > 0) begin
        ppdus[k].left[user]--;
        break;
      end
    end
    while (ppdus.size() > 0) begin
      if (!ppdus[0].finished()) begin
        break;
      end
      if (ppdus[0].first_request >= 0 && phy_mode == PHY_PPDU) begin
        window_cycles += ppdus[0].last_request - ppdus[0].first_request + 1;
        window_words += ppdus[0].total;
      end
      void'(ppdus.pop_front());
      ppdu_gap_until = cycle + PPDU_GAP;
    end
  endfunction

  // Drive every core input for the next cycle. Null tests stand alone,
  // because Verilator's coverage build miscompiles them inside && chains.
  function automatic void core_drive();
    bit hold;
    bit idle;
    bit gap;
    bit first_cycle;
    int user;

    first_cycle = first_cycle_requests && core_sync2 && !core_sync1;

    // DMA
    idle = dma_current == null;
    hold = dma_tvalid && !(dma_tready && !core_reset_on) && !idle;
    if (!hold) begin
      if (idle && dma_queue.size() > 0 && dma_enable) begin
        if (dma_gate(dma_queue[0])) begin
          dma_current = dma_queue.pop_front();
          dma_beat = 0;
        end
      end
      idle = dma_current == null;
      gap = chance(dma_gap_percent) && !first_cycle;
      if (idle || gap) begin
        dma_idle();
      end else begin
        dma_offer();
      end
    end

    // completions
    next_cpl_ready = chance(cpl_ready_percent);

    // plans
    if (first_cycle) begin
      next_phy_plan_req = 1'b1;
    end else if (offer_in_reset && core_sync1) begin
      next_phy_plan_req = chance(50);
    end else if (plan_pulses > 0) begin
      next_phy_plan_req = 1'b1;
      plan_pulses--;
    end else if (plan_auto && !model.plan_busy && !phy_plan_req && ppdus.size() < 2 && model.unplanned_total() > 0 && !core_reset_on) begin
      next_phy_plan_req = 1'b1;
    end else begin
      next_phy_plan_req = 1'b0;
    end

    // PHY data requests
    user = -1;
    if (first_cycle) begin
      user = random_below(USERS);
    end else if (offer_in_reset && core_sync1) begin
      user = chance(50) ? random_below(USERS) : -1;
    end else if (core_reset_on) begin
      user = -1;
    end else if (phy_manual.size() > 0) begin
      user = phy_manual.pop_front();
    end else if (phy_mode == PHY_PPDU) begin
      user = ppdu_choice();
    end else if (phy_mode == PHY_FREE) begin
      user = free_choice();
    end else if (phy_mode == PHY_SERIAL) begin
      user = serial_choice();
    end
    if (user >= 0) begin
      next_phy_req_valid = 1'b1;
      next_phy_req_user = user[3:0];
    end else begin
      next_phy_req_valid = 1'b0;
      next_phy_req_user = random_word() & 4'hf;
    end
  endfunction

  // PHY reads one PPDU at a time, every cycle, round robin over its users
  function automatic int ppdu_choice();
    int user;
    if (ppdus.size() == 0 || cycle < ppdu_gap_until) begin
      return -1;
    end
    for (int i = 0; i < USERS; i++) begin
      user = (phy_next_user + i) % USERS;
      if (ppdus[0].left[user] - phy_in_flight[user] > 0 && !model.releases_blocked(user)) begin
        phy_next_user = user + 1;
        return user;
      end
    end
    return -1;
  endfunction

  // PHY reads planned words in any order
  function automatic int free_choice();
    int user;
    int start;
    start = random_below(USERS);
    for (int i = 0; i < USERS; i++) begin
      user = (start + i) % USERS;
      if (phy_left[user] - phy_in_flight[user] > 0 && !model.releases_blocked(user)) begin
        return user;
      end
    end
    return -1;
  endfunction

  // PHY reads every planned word of one user before it turns to the next,
  // first in the given order and then at random
  function automatic int serial_choice();
    int user;
    if (phy_serial_user >= 0) begin
      user = phy_serial_user;
      if (phy_left[user] - phy_in_flight[user] > 0) begin
        return model.releases_blocked(user) ? -1 : user;
      end
      phy_serial_user = -1;
    end
    if (phy_order.size() > 0) begin
      user = phy_order[0];
      if (phy_left[user] - phy_in_flight[user] <= 0) begin
        return -1;
      end
      void'(phy_order.pop_front());
    end else begin
      user = free_choice();
    end
    phy_serial_user = user;
    return user;
  endfunction

  // Members of a group per user
  function automatic void group_users(int group, ref int count [USERS]);
    foreach (count[u]) begin
      count[u] = 0;
    end
    for (int s = 0; s < STATIONS; s++) begin
      if (model.bitmap[group][s]) begin
        count[model.stations[s].user]++;
      end
    end
  endfunction

  // Start an MSDU only when every copy it makes is surely admitted
  function automatic bit dma_gate(msdu_record msdu);
    int count [USERS];
    if (!dma_gating || msdu.oversize) begin
      return 1;
    end
    group_users(msdu.group, count);
    foreach (count[u]) begin
      if (count[u] > 0 && model.users[u].limit > 0 && model.users[u].occupancy_high(cycle) + count[u] > model.users[u].limit) begin
        return 0;
      end
    end
    return 1;
  endfunction

  // Beat dma_beat of the current MSDU, with junk wherever the port must ignore it
  function automatic void dma_offer();
    logic [255:0] data;
    int keep;
    bit last;
    last = dma_beat == dma_current.beats() - 1;
    data = dma_current.beat_data(dma_beat);
    keep = last ? dma_current.last_keep_count() : 32;
    if (keep < 32) begin
      data = data | (random_wide() & ~((256'h1 << (8 * keep)) - 256'h1));
    end
    next_dma_tvalid = 1'b1;
    next_dma_tdata = data;
    next_dma_tlast = last;
    if (last) begin
      next_dma_tkeep = (keep == 32) ? 32'hffff_ffff : ((32'h1 << keep) - 32'h1);
    end else begin
      next_dma_tkeep = random_word();
    end
    if (dma_beat == 0) begin
      next_dma_tuser_group = dma_current.group[5:0];
      next_dma_tuser_ac = dma_current.ac[1:0];
    end else begin
      next_dma_tuser_group = random_word() & 6'h3f;
      next_dma_tuser_ac = random_word() & 2'h3;
    end
  endfunction

  function automatic void dma_idle();
    next_dma_tvalid = 1'b0;
    next_dma_tdata = random_wide();
    next_dma_tkeep = random_word();
    next_dma_tlast = random_word() & 1;
    next_dma_tuser_group = random_word() & 6'h3f;
    next_dma_tuser_ac = random_word() & 2'h3;
  endfunction

  // Register host. Only this block decides the register port inputs,
  // because under Verilator a non-blocking write from a task that waited on
  // a clock edge lands in that same edge. Tasks post commands here instead.
  localparam int HOST_IDLE = 0;
  localparam int HOST_REQUEST = 1;
  localparam int HOST_CLOSE = 2;
  int host_state = HOST_IDLE;
  bit host_command = 0;
  bit host_write = 0;
  int host_address = 0;
  logic [31:0] host_data = '0;
  bit host_first_cycle = 0;
  bit host_sampled = 0;
  bit host_done = 0;
  logic [31:0] host_read_data = '0;
  int host_waited = 0;

  always @(posedge reg_clk) begin
    if (reg_sync2 && core_checks) begin
      reg_checks = 1;
    end

    // checks
    if (reg_checks) begin
      if (reg_sync2) begin
        if (reg_ack) begin
          fail("reg_ack is 1 while the reg_clk reset is in effect");
        end
      end else begin
        if (reg_ack && !reg_ack_before && host_state != HOST_REQUEST) begin
          fail("reg_ack rose without a request");
        end
        // An acknowledge already in the reg_clk synchronizer when the core
        // reset arrives may still come out, but one raised later may not. The
        // pin changed one edge before this sample.
        if (reg_ack && !reg_ack_before && core_reset_active && $realtime - reg_period - core_reset_start > 3.0 * reg_period) begin
          fail($sformatf("reg_ack rose %0.1f ns after the core reset took effect, too late for an acknowledge raised before it",
                         $realtime - reg_period - core_reset_start));
        end
        if (reg_ack && reg_ack_before && reg_rdata !== reg_rdata_before) begin
          fail($sformatf("reg_rdata changed from %08h to %08h while reg_ack was 1", reg_rdata_before, reg_rdata));
        end
      end
    end
    reg_ack_before = reg_ack && !reg_sync2;
    reg_rdata_before = reg_rdata;

    // host
    case (host_state)
      HOST_IDLE: begin
        if (host_command && (host_first_cycle && reg_sync2 ? !reg_sync1 : !reg_sync1 && !reg_sync2 && !reg_ack)) begin
          next_reg_req = 1'b1;
          next_reg_we = host_write;
          next_reg_addr = host_address[11:0];
          next_reg_wdata = host_data;
          model.access_open(host_write, host_address, host_data);
          reg_accesses++;
          host_waited = 0;
          host_sampled = 0;
          host_state = HOST_REQUEST;
        end
      end
      HOST_REQUEST: begin
        // A request first seen on the edge at which the reset takes effect,
        // or later, is never taken
        if (!host_sampled) begin
          model.access_sampled(!reg_sync1 && !reg_sync2);
          host_sampled = 1;
        end
        if (reg_sync2) begin
          model.access_abandon();
          reg_abandoned++;
          next_reg_req = 1'b0;
          host_done = 0;
          host_command = 0;
          host_state = HOST_IDLE;
        end else if (reg_ack) begin
          host_read_data = reg_rdata;
          model.access_close(reg_rdata);
          next_reg_req = 1'b0;
          next_reg_we = random_word() & 1;
          next_reg_addr = random_word() & 12'hfff;
          next_reg_wdata = random_word();
          host_waited = 0;
          host_state = HOST_CLOSE;
        end else begin
          host_waited = core_reset_active || cycle < core_reset_end_cycle + 8 ? 0 : host_waited + 1;
          if (host_waited > REG_ACK_LIMIT) begin
            fail($sformatf("no reg_ack %0d reg_clk cycles after the request to %03h", REG_ACK_LIMIT, host_address));
          end
        end
      end
      default: begin
        if (reg_sync2 || !reg_ack) begin
          host_done = 1;
          host_command = 0;
          host_state = HOST_IDLE;
        end else begin
          host_waited = core_reset_active || cycle < core_reset_end_cycle + 8 ? 0 : host_waited + 1;
          if (host_waited > REG_ACK_LIMIT) begin
            fail($sformatf("reg_ack still 1 %0d reg_clk cycles after the request to %03h fell", REG_ACK_LIMIT, host_address));
          end
        end
      end
    endcase
  end

  // One register access, abandoned by a reg_clk reset when done is 0
  task automatic reg_access(input bit write, input int address, input logic [31:0] data, output logic [31:0] read_data,
                            output bit done, input bit first_cycle = 0);
    while (reg_busy) begin
      @(posedge reg_clk);
    end
    reg_busy = 1;
    host_write = write;
    host_address = address;
    host_data = data;
    host_first_cycle = first_cycle;
    host_command = 1;
    while (host_command) begin
      @(posedge reg_clk);
    end
    done = host_done;
    read_data = host_read_data;
    reg_busy = 0;
  endtask

  task automatic reg_write(int address, logic [31:0] data);
    logic [31:0] unused;
    bit done;
    reg_access(1, address, data, unused, done);
    if (!done) begin
      fail($sformatf("bench: write to %03h abandoned", address));
    end
  endtask

  task automatic reg_read(int address, output logic [31:0] data);
    bit done;
    reg_access(0, address, '0, data, done);
    if (!done) begin
      fail($sformatf("bench: read of %03h abandoned", address));
    end
  endtask

  task automatic reg_check(int address);
    logic [31:0] data;
    reg_read(address, data);
  endtask

  // Table loading
  task automatic load_station(int station, logic [47:0] address, int user, int mcs);
    reg_write(REG_STATION + 2 * station, address[31:0]);
    reg_write(REG_STATION + 2 * station + 1, {8'h0, mcs[3:0], user[3:0], address[47:32]});
  endtask

  task automatic load_sequence(int station, int next, int deferred);
    reg_write(REG_SEQUENCE + station, {deferred[19:0], next[11:0]});
  endtask

  task automatic load_group(int group, logic [255:0] members);
    for (int w = 0; w < 8; w++) begin
      reg_write(REG_BITMAP + 8 * group + w, members[32*w +: 32]);
    end
  endtask

  function automatic logic [47:0] random_address();
    logic [47:0] address;
    address = {random_word(), random_word()};
    address[0] = 1'b0;
    return address;
  endfunction

  // Stations 0 to count-1 on user station mod 16, with random addresses and sequence entries
  task automatic load_stations(int count, int mcs_mode);
    int mcs;
    for (int s = 0; s < count; s++) begin
      mcs = mcs_mode < 0 ? random_below(16) : mcs_mode;
      load_station(s, random_address(), s % USERS, mcs);
      load_sequence(s, random_below(4096), random_below(1 << 20));
    end
  endtask

  function automatic void shuffle(ref int items [$]);
    int other;
    int value;
    for (int i = items.size() - 1; i > 0; i--) begin
      other = random_below(i + 1);
      value = items[i];
      items[i] = items[other];
      items[other] = value;
    end
  endfunction

  function automatic logic [255:0] members_between(int first, int last);
    logic [255:0] members;
    members = '0;
    for (int s = first; s <= last; s++) begin
      members[s] = 1'b1;
    end
    return members;
  endfunction

  // MSDUs
  function automatic msdu_record new_msdu(int group, int length);
    msdu_record msdu;
    msdu = new(msdu_count, group, random_below(4), length);
    msdu_count++;
    foreach (msdu.payload[i]) begin
      msdu.payload[i] = random_word() & 8'hff;
    end
    return msdu;
  endfunction

  task automatic send(int group, int length);
    dma_queue.push_back(new_msdu(group, length));
  endtask

  function automatic msdu_record send_kept(int group, int length);
    msdu_record msdu;
    msdu = new_msdu(group, length);
    dma_queue.push_back(msdu);
    return msdu;
  endfunction

  function automatic int random_length();
    int pick;
    pick = random_below(100);
    if (pick < 20) begin
      return 1 + random_below(64);
    end
    if (pick < 75) begin
      return 65 + random_below(500);
    end
    if (pick < 95) begin
      return 565 + random_below(900);
    end
    return 1465 + random_below(MAX_LENGTH - 1464);
  endfunction

  // Waiting
  task automatic wait_cycles(int count);
    repeat (count) begin
      @(posedge core_clk);
    end
  endtask

  function automatic bit ingress_idle();
    return dma_queue.size() == 0 && dma_current == null;
  endfunction

  // Every MSDU taken and walked, and every copy at its queue head
  task automatic wait_walks(int limit = 20000);
    longint deadline;
    longint latest;
    deadline = cycle + limit;
    forever begin
      @(posedge core_clk);
      latest = 0;
      foreach (model.msdus[i]) begin
        if (model.msdus[i].ended && model.msdus[i].walk_latest_end > latest) begin
          latest = model.msdus[i].walk_latest_end;
        end
      end
      if (ingress_idle() && cycle > latest + HEAD_SLACK && !dma_tvalid) begin
        break;
      end
      if (cycle > deadline) begin
        fail($sformatf("bench: MSDUs still waiting for ingress after %0d cycles", limit));
        break;
      end
    end
  endtask

  task automatic wait_plan_done();
    longint deadline;
    deadline = cycle + PLAN_TIMEOUT + 10;
    while ((model.plan_busy || plan_pulses > 0 || phy_plan_req) && cycle < deadline) begin
      @(posedge core_clk);
    end
  endtask

  task automatic wait_phy_idle(int limit = 50000);
    longint deadline;
    deadline = cycle + limit;
    forever begin
      @(posedge core_clk);
      if (ppdus.size() == 0 && phy_pending_cycle.size() == 0 && phy_manual.size() == 0) begin
        break;
      end
      if (cycle > deadline) begin
        fail($sformatf("the PHY still has %0d plans to read after %0d cycles", ppdus.size(), limit));
        break;
      end
    end
  endtask

  // Plan, read and complete everything
  task automatic drain(int limit = 100000);
    longint deadline;
    int saved_mode;
    bit saved_auto;
    saved_mode = phy_mode;
    saved_auto = plan_auto;
    deadline = cycle + limit;
    plan_auto = 1;
    if (phy_mode == PHY_OFF) begin
      phy_mode = PHY_PPDU;
    end
    forever begin
      @(posedge core_clk);
      if (ingress_idle() && model.drained() && ppdus.size() == 0 && phy_pending_cycle.size() == 0 && !phy_plan_req) begin
        break;
      end
      if (cycle > deadline) begin
        fail($sformatf("traffic did not drain in %0d cycles: %0d MSDUs open, %0d unplanned copies, %0d plans to read",
                       limit, model.msdus.size(), model.unplanned_total(), ppdus.size()));
        break;
      end
    end
    plan_auto = saved_auto;
    phy_mode = saved_mode;
    wait_cycles(4);
  endtask

  // Registers that must hold exact values once traffic has drained
  task automatic check_quiet();
    logic [31:0] data;
    reg_read(REG_STATUS, data);
    if (data[6:0] != PAGES || data[13:8] != SLOTS) begin
      fail($sformatf("after draining STATUS is %08h: %0d free pages and %0d free slots, expected %0d and %0d",
                     data, data[6:0], data[13:8], PAGES, SLOTS));
    end
    for (int r = REG_ACCEPTED; r <= REG_COMPLETED; r++) begin
      reg_check(r);
    end
    for (int u = 0; u < USERS; u++) begin
      reg_check(REG_OCCUPANCY + u);
      reg_check(REG_USER_DEFER + u);
    end
  endtask

  // Both resets from time 0
  task automatic start_run();
    #(150.0 + 7.3 * (seed % 5));
    reg_rst_n = 1'b1;
    #(3.1);
    core_rst_n = 1'b1;
    while (core_sync2 || core_sync1 || core_sync0 || !core_checks) begin
      @(posedge core_clk);
    end
    while (reg_sync2 || reg_sync1 || reg_sync0 || !reg_checks) begin
      @(posedge reg_clk);
    end
  endtask

  // Resets from the pins, asserted between edges
  task automatic pulse_resets(bit core, bit register, real length_ns);
    if (core) begin
      core_rst_n = 1'b0;
    end
    if (register) begin
      reg_rst_n = 1'b0;
    end
    #(length_ns);
    if (core) begin
      core_rst_n = 1'b1;
    end
    if (register) begin
      reg_rst_n = 1'b1;
    end
  endtask

  task automatic wait_reset_over();
    while (core_sync1 || core_sync2) begin
      @(posedge core_clk);
    end
    while (reg_sync1 || reg_sync2) begin
      @(posedge reg_clk);
    end
  endtask

  // Read back whatever a reset left uncertain, before it is used again
  task automatic recover_tables();
    for (int s = 0; s < STATIONS; s++) begin
      if (model.stations[s].sequence_choices.size() > 0) begin
        reg_check(REG_SEQUENCE + s);
      end
      if (model.stations[s].changing && model.stations[s].change_end == 64'h7fff_ffff_ffff_ffff) begin
        reg_check(REG_STATION + 2 * s);
      end
    end
    for (int u = 0; u < USERS; u++) begin
      if (model.users[u].limit_choices.size() > 0) begin
        reg_check(REG_LIMIT + u);
      end
    end
    for (int g = 0; g < GROUPS; g++) begin
      for (int w = 0; w < 8; w++) begin
        if (model.bitmap_loaded[g] != 8'h00 && !model.bitmap_loaded[g][w]) begin
          reg_check(REG_BITMAP + 8 * g + w);
        end
      end
    end
    if (!model.scratch_known) begin
      reg_check(REG_SCRATCH);
    end
  endtask

  function automatic bit group_certain(int group);
    if (model.bitmap_loaded[group] != 8'hff) begin
      return 0;
    end
    for (int s = 0; s < STATIONS; s++) begin
      if (model.bitmap[group][s] && (model.stations[s].sequence_choices.size() > 0 || !model.stations[s].loaded
                                     || model.users[model.stations[s].user].limit_choices.size() > 0)) begin
        return 0;
      end
    end
    return 1;
  endfunction

  // The end of a run
  task automatic pass();
    wait_cycles(20);
    if (model.failed) begin
      finish_fail();
    end
    finishing = 1;
    report($sformatf("%0d MSDUs sent, %0d completions, %0d plans, %0d PHY words and %0d underruns, %0d register accesses",
                     msdu_count, completions_seen, plans_received, model.words_answered, model.underruns, reg_accesses));
    $display("BENCH PASS");
    $finish;
  endtask

  task automatic report(string text);
    $display("[%0t] %s: %s", $time, test_name, text);
  endtask

  // Sustained workload
  task automatic test_workload();
    int group;
    int users_per_plan;
    real words_per_cycle;

    load_stations(48, -1);
    load_group(0, members_between(0, 15));
    load_group(1, members_between(16, 31));
    load_group(2, members_between(32, 47));
    load_group(3, members_between(0, 7) | members_between(24, 31));
    load_group(4, members_between(8, 15) | members_between(32, 39));
    load_group(5, members_between(0, 3) | members_between(20, 23) | members_between(40, 43));
    load_group(6, members_between(5, 5) | members_between(22, 22));
    report("tables loaded");

    dma_gating = 1;
    dma_gap_percent = 5;
    cpl_ready_percent = 85;
    phy_mode = PHY_PPDU;
    plan_auto = 1;
    for (int i = 0; i < 28; i++) begin
      group = random_below(10);
      group = group < 7 ? group % 5 : 5 + (group % 2);
      send(group, random_length());
    end
    drain(200000);
    check_quiet();

    // Words answered without underrun over the cycles from each PPDU's first
    // word request to its last, in which the PHY asks every cycle
    words_per_cycle = window_cycles > 0 ? real'(window_words) / real'(window_cycles) : 0.0;
    report($sformatf("%0d plans (%0d of 16 users), %0d words in %0d cycles from each PPDU's first request to its last, %0d underruns",
                     plans_received, sixteen_user_plans, window_words, window_cycles, window_underruns));
    report($sformatf("PPDUs are %0d cycles apart, plan latency from idle requests %0d cycles at most",
                     PPDU_GAP, model.worst_plan_cycles));
    if (sixteen_user_plans == 0) begin
      fail("the workload made no 16-user plan");
    end
    $display("FIGURE words_per_cycle %0.4f", words_per_cycle);
    $display("FIGURE plan_cycles %0d", model.worst_plan_cycles);
    $display("FIGURE length_evaluators %0d", fm_pkg::LENGTH_EVALUATORS);
  endtask

  // Plans of given sizes, lengths and MCS
  task automatic test_plans();
    logic [31:0] data;
    int lengths [$];
    int group;
    int plans_before;

    // the first cycle after reset carried a plan request and a data request
    first_cycle_requests = 0;
    wait_plan_done();
    if (plans_received != 1 || plan_sizes[0] != 1 || nothing_planned_seen != 1) begin
      fail("the requests in the first cycle after reset were not answered with an empty plan and an underrun marked last");
    end

    // stations 0 to 15 at MCS 7 but station 3 at MCS 0, 16 to 31 at their user slot as MCS, 32 to 47 at MCS 7
    for (int s = 0; s < 48; s++) begin
      load_station(s, random_address(), s % USERS, s < 16 ? (s == 3 ? 0 : 7) : (s < 32 ? s - 16 : 7));
      load_sequence(s, random_below(4096), random_below(1 << 20));
    end
    load_group(0, members_between(0, 2) | members_between(4, 8));
    load_group(1, members_between(3, 3));
    load_group(2, members_between(32, 47));
    load_group(3, members_between(16, 31));
    load_group(4, members_between(16, 16));
    load_group(5, members_between(17, 18));
    load_group(6, members_between(19, 26));
    load_group(7, members_between(27, 31) | members_between(0, 3));
    report("tables loaded");
    dma_gating = 1;
    phy_mode = PHY_PPDU;

    // the nine-user example of the specification, 80 symbols
    send(0, 1500);
    send(1, 2304);
    wait_walks();
    plan_pulses = 1;
    wait_plan_done();
    if (plan_sizes[9] != 1) begin
      fail("the nine-user example did not give a nine-user plan");
    end
    wait_phy_idle();

    // 1, 2, 8, 9 and 16 users, lengths at word and page edges
    lengths = '{1, 8, 9, 2304, 700, 1500, 31, 32, 33, 255, 256, 257, 2048, 64, 65, 2303};
    for (int i = 0; i < lengths.size(); i++) begin
      group = 2 + i % 6;
      send(group, lengths[i]);
      wait_walks();
      plan_pulses = 1;
      wait_plan_done();
      wait_phy_idle();
    end

    // mixed heads, subsets first and then every user
    for (int round = 0; round < 6; round++) begin
      send(6, random_length());
      send(5, random_length());
      send(4, random_length());
      send(3, random_length());
      send(2, random_length());
      wait_walks();
      repeat (4) begin
        plan_pulses = 1;
        wait_plan_done();
        wait_phy_idle();
      end
    end

    // random heads, any number of users
    for (int round = 0; round < 10; round++) begin
      repeat (1 + random_below(3)) begin
        send(random_below(8), random_length());
      end
      wait_walks();
      plan_pulses = 1;
      wait_plan_done();
      wait_phy_idle();
    end
    drain();

    // a plan request while the only copy is being read gives an empty plan
    send(4, 600);
    wait_walks();
    plan_pulses = 1;
    wait_plan_done();
    phy_mode = PHY_OFF;
    repeat (5) begin
      phy_manual.push_back(0);
    end
    wait_cycles(2);
    plan_pulses = 1;
    wait_plan_done();
    if (plan_sizes[0] < 2) begin
      fail("a plan request while the only copy was being read did not give an empty plan");
    end
    phy_mode = PHY_PPDU;
    wait_phy_idle();

    // requests during a plan are held and merged into one more plan
    send(2, 100);
    send(2, 200);
    wait_walks();
    plans_before = plans_received;
    plan_pulses = 1;
    wait_cycles(4);
    plan_pulses = 6;
    wait_plan_done();
    wait_cycles(8);
    if (plans_received != plans_before + 2) begin
      fail($sformatf("seven plan requests, six of them during the first plan, gave %0d plans, expected 2",
                     plans_received - plans_before));
    end
    wait_phy_idle();

    // oversize MSDUs are dropped with the error bit
    send(3, MAX_LENGTH + 1);
    send(3, 3000);
    send(3, 100);
    drain();
    reg_check(REG_DROPPED);
    check_quiet();
    report($sformatf("%0d plans: sizes 1 %0d, 2 %0d, 8 %0d, 9 %0d, 16 %0d; worst latency %0d cycles",
                     plans_received, plan_sizes[1], plan_sizes[2], plan_sizes[8], plan_sizes[9], plan_sizes[16],
                     model.worst_plan_cycles));
    if (plan_sizes[1] == 0 || plan_sizes[2] == 0 || plan_sizes[8] == 0 || plan_sizes[9] == 0 || plan_sizes[16] == 0) begin
      fail("plans of 1, 2, 8, 9 and 16 users were not all made");
    end
  endtask

  // Plan-review findings on reference counts, deferrals, limits and sequence numbers
  task automatic test_review();
    msdu_record walked;
    logic [31:0] data;
    int limit_writes [$];
    int limit_reads [$];

    // register map
    reg_read(REG_ID, data);
    reg_write(REG_SCRATCH, 32'h5a5a_c3c3);
    reg_check(REG_SCRATCH);
    reg_write(REG_ID, 32'h0);
    reg_write(REG_STATUS, 32'hffff_ffff);
    reg_write(REG_COPIES, 32'h1234);
    reg_write(12'h008, 32'hffff_ffff);
    reg_write(12'h500, 32'hffff_ffff);
    reg_check(REG_ID);
    reg_check(REG_STATUS);
    reg_check(REG_COPIES);
    reg_check(12'h008);
    reg_check(12'h00f);
    reg_check(12'h040);
    reg_check(12'h1ff);
    reg_check(12'h500);
    reg_check(12'h7ff);
    reg_check(12'ha00);
    reg_check(12'hfff);

    // limit writes above 32 read back as 32
    limit_writes = '{33, 63, 64, 100, 32'hffff_ffff, 0, 5, 32, 31};
    foreach (limit_writes[i]) begin
      reg_write(REG_LIMIT + (i % USERS), limit_writes[i]);
      reg_check(REG_LIMIT + (i % USERS));
    end
    for (int u = 0; u < USERS; u++) begin
      reg_write(REG_LIMIT + u, 32);
    end

    // station 0 on user 2, 1 to 46 on user 3, 47 on user 4, 48 to 51 on user 0, 52 to 59 on users 8 to 15
    load_station(0, random_address(), 2, 4);
    load_sequence(0, 4090, 7);
    for (int s = 1; s < 47; s++) begin
      load_station(s, random_address(), 3, random_below(14));
      load_sequence(s, random_below(4096), (1 << 20) - 3 + (s % 3));
    end
    load_station(47, random_address(), 4, 9);
    load_sequence(47, 4095, 0);
    for (int s = 48; s < 52; s++) begin
      load_station(s, random_address(), 0, s - 48);
      load_sequence(s, 4094 - (s - 48), 100);
    end
    for (int s = 52; s < 60; s++) begin
      load_station(s, random_address(), s - 44, 13);
      load_sequence(s, 4093, 0);
    end
    load_group(0, members_between(0, 47));
    load_group(1, '0);
    load_group(2, members_between(1, 10));
    load_group(3, members_between(48, 51));
    load_group(4, members_between(52, 59));
    reg_write(REG_LIMIT + 3, 0);
    report("tables loaded");

    // a 1-byte MSDU whose first copy is read while its walk still defers, then a new MSDU
    phy_mode = PHY_FREE;
    dma_gating = 1;
    dma_gap_percent = 0;
    walked = send_kept(0, 1);
    send(4, 300);
    plan_auto = 1;
    wait_walks();
    drain();
    phy_mode = PHY_OFF;
    if (walked.first_release < 0 || walked.first_release >= walked.walk_earliest_end) begin
      fail($sformatf("bench: the first copy of the 48-member walk was released in cycle %0d, not before the walk could end (cycle %0d)",
                     walked.first_release, walked.walk_earliest_end));
    end

    // empty groups and all-deferred MSDUs, more than the pages and slots could hold if any leaked
    for (int i = 0; i < 80; i++) begin
      send(i % 2 == 0 ? 1 : 2, 520 + random_below(250));
    end
    drain();
    check_quiet();
    reg_check(REG_SEQUENCE + 1);
    reg_check(REG_SEQUENCE + 2);

    // a queue filled to its limit of 32, then planned
    dma_gating = 0;
    for (int i = 0; i < 10; i++) begin
      send(3, 1 + random_below(40));
    end
    wait_walks();
    if (model.users[0].copies.size() != 32) begin
      fail($sformatf("bench: queue 0 holds %0d copies, not 32", model.users[0].copies.size()));
    end
    for (int s = 48; s < 52; s++) begin
      reg_check(REG_SEQUENCE + s);
    end
    reg_check(REG_OCCUPANCY + 0);
    reg_check(REG_USER_DEFER + 0);
    reg_check(REG_COPIES);
    reg_check(REG_DEFERRED);

    // every slot held, so the next MSDU waits for a completion
    for (int i = 0; i < 24; i++) begin
      send(1, 1 + random_below(200));
    end
    wait_cycles(300);
    reg_check(REG_STATUS);
    dma_gating = 1;
    drain();
    check_quiet();

    // back-to-back MSDUs to the same stations
    phy_mode = PHY_PPDU;
    plan_auto = 1;
    for (int i = 0; i < 8; i++) begin
      send(4, 1 + random_below(120));
    end
    drain();
    for (int s = 52; s < 60; s++) begin
      reg_check(REG_SEQUENCE + s);
    end

    // oversize
    send(4, MAX_LENGTH + 1);
    send(4, MAX_LENGTH + 40);
    send(4, MAX_LENGTH);
    drain();
    reg_check(REG_DROPPED);
    check_quiet();
  endtask

  // Nearly every page held at once and released in many orders, and an
  // oversize MSDU in every MSDU slot
  task automatic test_pages();
    int users [$];
    int order [$];
    int waits;
    int pick;
    int pages;
    int pages_left;
    int held;

    load_stations(20, -1);
    for (int g = 0; g < USERS; g++) begin
      load_group(g, members_between(g, g));
    end
    load_group(16, members_between(16, 19));
    report("tables loaded");
    dma_gating = 1;
    dma_gap_percent = 0;

    // Up to 24 MSDUs fill the buffer, eight more wait for pages, and the held
    // ones are released user by user in random orders. Odd rounds hold many
    // 1-page MSDUs, so that freed pages lie far apart. The first round holds
    // seven 9-page MSDUs and a 1-page one and releases them newest first.
    for (int round = 0; round < 6; round++) begin
      phy_mode = PHY_OFF;
      plan_auto = 0;
      users.delete();
      for (int u = 0; u < USERS; u++) begin
        users.push_back(u);
      end
      shuffle(users);
      order.delete();
      held = 0;
      pages_left = PAGES;
      while (pages_left > 0) begin
        if (round == 0) begin
          pages = pages_left < MAX_PAGES ? pages_left : MAX_PAGES;
        end else begin
          pages = round % 2 == 1 && chance(60) ? 1 : 1 + random_below(MAX_PAGES);
          if (pages < (pages_left + HELD_LIMIT - held - 1) / (HELD_LIMIT - held)) begin
            pages = (pages_left + HELD_LIMIT - held - 1) / (HELD_LIMIT - held);
          end
          if (pages > pages_left) begin
            pages = pages_left;
          end
        end
        send(users[held % USERS], (pages - 1) * PAGE_BYTES + 1 + random_below(PAGE_BYTES));
        if (held < USERS) begin
          order.push_front(users[held]);
        end
        held++;
        pages_left -= pages;
      end
      wait_walks();
      reg_check(REG_STATUS);
      waits = full_buffer_waits;
      for (int i = 0; i < 8; i++) begin
        send(random_below(USERS), MAX_LENGTH - random_below(3 * PAGE_BYTES));
      end
      wait_cycles(100);
      if (full_buffer_waits == waits) begin
        fail("bench: the DMA did not wait with every page in use");
      end
      plan_pulses = 1;
      wait_plan_done();
      if (round > 0) begin
        shuffle(order);
      end
      phy_order = order;
      phy_mode = PHY_SERIAL;
      plan_auto = 1;
      drain();
    end

    // 9-page and 1-page MSDUs, faster than a PHY that reads one user at a time
    for (int i = 0; i < 220; i++) begin
      pick = random_below(10);
      if (pick < 3) begin
        send(random_below(USERS), MAX_LENGTH - random_below(PAGE_BYTES));
      end else if (pick < 9) begin
        send(random_below(USERS), 1 + random_below(PAGE_BYTES));
      end else begin
        send(random_below(USERS), 1 + random_below(MAX_LENGTH));
      end
    end
    drain(200000);
    report($sformatf("the DMA waited %0d cycles with every page in use", full_buffer_waits));

    // runs of ordinary and oversize MSDUs, so that every slot takes an
    // oversize one, with user 3 deferring so that the counts are not zero
    reg_write(REG_LIMIT + 3, 0);
    phy_mode = PHY_PPDU;
    oversize_slots = '0;
    for (int i = 0; i < 2 * SLOTS; i++) begin
      if (i % 2 != (i / SLOTS) % 2) begin
        send(random_below(17), MAX_LENGTH + 1 + random_below(3 * PAGE_BYTES));
      end else begin
        send(16, 1 + random_below(300));
      end
    end
    drain();
    if (oversize_slots != '1) begin
      fail($sformatf("bench: slots %08h never completed an oversize MSDU", ~oversize_slots));
    end
    reg_check(REG_DROPPED);
    reg_check(REG_USER_DEFER + 3);
    check_quiet();
  endtask

  // Register reads of both tables and station rewrites during back-to-back walks
  task automatic test_tables();
    logic [31:0] data;
    logic [47:0] address;
    int station;
    longint started;

    load_stations(48, -1);
    load_group(0, members_between(0, 23));
    load_group(1, members_between(24, 47));
    load_group(2, members_between(0, 47));
    report("tables loaded");

    dma_gating = 1;
    dma_gap_percent = 0;
    phy_mode = PHY_PPDU;
    plan_auto = 1;
    for (int i = 0; i < 30; i++) begin
      send(i % 3, 1 + random_below(160));
    end

    // reads of both tables while the walks run
    started = cycle;
    while (!ingress_idle() && cycle < started + 60000) begin
      station = random_below(48);
      case (random_below(6))
        0, 1: reg_check(REG_SEQUENCE + station);
        2: reg_check(REG_STATION + 2 * station);
        3: reg_check(REG_STATION + 2 * station + 1);
        4: reg_check(REG_BITMAP + random_below(24));
        default: begin
          // rewrite the address, low word then high word some tens of cycles later
          address = random_address();
          reg_write(REG_STATION + 2 * station, address[31:0]);
          wait_cycles(20 + random_below(40));
          reg_write(REG_STATION + 2 * station + 1, {8'h0, model.stations[station].mcs[3:0], model.stations[station].user[3:0], address[47:32]});
        end
      endcase
    end
    drain();
    for (int s = 0; s < 48; s++) begin
      reg_check(REG_SEQUENCE + s);
    end
    check_quiet();
    report($sformatf("%0d copies were visited while their station was being rewritten", model.overlapped_rewrites));
    if (model.overlapped_rewrites == 0) begin
      fail("bench: no station rewrite overlapped a visit");
    end
  endtask

  // PHY requests in any order, underruns and users with nothing planned
  task automatic test_phy();
    load_stations(32, -1);
    load_group(0, members_between(0, 15));
    load_group(1, members_between(16, 31));
    load_group(2, members_between(7, 7));
    load_group(3, members_between(5, 5) | members_between(22, 22));
    report("tables loaded");
    dma_gating = 1;

    // underrun and last together when nothing is planned
    for (int u = 0; u < USERS; u++) begin
      phy_manual.push_back(u);
    end
    wait_cycles(30);

    // two copies for one user, read back to back across the copy boundary
    send(2, 1);
    send(2, 2304);
    send(2, 17);
    wait_walks();
    plan_pulses = 1;
    wait_plan_done();
    plan_pulses = 1;
    wait_plan_done();
    plan_pulses = 1;
    wait_plan_done();
    for (int i = 0; i < 2 + 289 + 4 + 8; i++) begin
      phy_manual.push_back(7);
    end
    wait_cycles(400);
    phy_mode = PHY_FREE;
    wait_phy_idle();
    phy_mode = PHY_OFF;
    repeat (4) begin
      phy_manual.push_back(7);
    end
    wait_cycles(20);

    // any order, with requests for users that have nothing planned
    phy_mode = PHY_FREE;
    for (int round = 0; round < 8; round++) begin
      send(random_below(4), random_length());
      send(random_below(4), random_length());
      wait_walks();
      plan_pulses = 1;
      wait_plan_done();
      plan_pulses = 1;
      wait_plan_done();
      wait_phy_idle();
      for (int u = 0; u < USERS; u++) begin
        if (model.users[u].copies.size() == 0) begin
          phy_manual.push_back(u);
        end
      end
    end
    drain();
    check_quiet();
    report($sformatf("%0d answers, %0d underruns, %0d repeated after an underrun, %0d with nothing planned",
                     answers_seen, underruns_seen, repeat_after_underrun, nothing_planned_seen));
    if (nothing_planned_seen == 0 || underruns_seen == 0 || repeat_after_underrun == 0) begin
      fail("bench: the run did not reach underruns, repeated requests and requests with nothing planned");
    end
  endtask

  // Each reset alone and together, in mid-traffic, at the minimum length
  task automatic test_resets();
    int kind;
    int mode;
    int updated;
    int unchanged;
    int walks_cut;
    real length;
    logic [31:0] data;
    bit done;
    bit aligned;

    load_stations(48, -1);
    load_group(0, members_between(0, 15));
    load_group(1, members_between(16, 47));
    load_group(2, members_between(0, 47));
    load_group(3, '0);
    report("tables loaded");
    dma_gating = 1;
    phy_mode = PHY_PPDU;
    plan_auto = 1;
    offer_in_reset = 1;
    first_cycle_requests = 1;
    walks_cut = 0;

    for (int round = 0; round < 18; round++) begin
      // traffic from a random state
      for (int i = 0; i < 3 + random_below(4); i++) begin
        send(random_below(3), 1 + random_below(300));
      end
      wait_cycles(40 + random_below(400));

      // a register access open when the reset arrives
      kind = round % 3;
      mode = (round / 3) % 6;
      length = mode == 4 ? 100.0 + random_below(200) : 100.0;
      fork
        begin
          logic [31:0] unused;
          bit finished;
          case (random_below(4))
            0: reg_access(0, REG_ACCEPTED + random_below(5), '0, unused, finished);
            1: reg_access(0, REG_STATUS, '0, unused, finished);
            default: reg_access(random_below(2), REG_SCRATCH, random_word(), unused, finished);
          endcase
        end
      join_none
      cpl_ready_percent = 0;
      wait_cycles(random_below(30));

      // asserted between edges with transfers offered
      if (mode == 1) begin
        // 10 ps before an edge, with a DMA beat offered
        send(0, 1500);
        aligned = 0;
        while (!aligned) begin
          @(posedge core_clk);
          #(0.5 * core_period);
          aligned = dma_tvalid;
        end
        #(0.5 * core_period - 0.010);
      end else if (mode == 2) begin
        // in the middle of an MSDU
        send(1, 1200);
        while (dma_beat <= 3) begin
          @(posedge core_clk);
        end
        #(0.05 + 0.001 * random_below(int'(core_period * 1000.0) - 100));
      end else if (mode == 3) begin
        // while a 48-member walk runs
        while (!ingress_idle()) begin
          @(posedge core_clk);
        end
        send(2, 64);
        while (!ingress_idle()) begin
          @(posedge core_clk);
        end
        wait_cycles(20 + random_below(30));
        #(0.05 + 0.001 * random_below(int'(core_period * 1000.0) - 100));
      end else if (mode == 5) begin
        // with a completion waiting for cpl_ready
        send(3, 1 + random_below(64));
        while (!cpl_valid) begin
          @(posedge core_clk);
        end
        wait_cycles(random_below(4));
        #(0.05 + 0.001 * random_below(int'(core_period * 1000.0) - 100));
      end else begin
        @(posedge core_clk);
        #(0.05 + 0.001 * random_below(int'(core_period * 1000.0) - 100));
      end
      fork
        pulse_resets(kind != 1, kind != 0, length);
      join_none
      wait_cycles(4);
      cpl_ready_percent = 80;

      // while it is in effect the DMA offers an MSDU whose walk needs no table, and the host an access
      if (kind != 1) begin
        while (!core_sync2) begin
          @(posedge core_clk);
        end
        dma_queue.delete();
        dma_current = null;
        send(3, 1 + random_below(100));
      end
      if (kind != 0) begin
        while (!reg_sync2) begin
          @(posedge reg_clk);
        end
        reg_access(0, REG_ID, '0, data, done, 1);
      end
      wait_reset_over();
      while (reg_busy) begin
        @(posedge reg_clk);
      end
      updated = model.sequence_found_updated;
      unchanged = model.sequence_found_unchanged;
      recover_tables();
      if (mode == 3 && kind != 1 && model.sequence_found_updated > updated && model.sequence_found_unchanged > unchanged) begin
        walks_cut++;
      end

      // completions after the reset, numbered from 0
      if (round % 2 == 1) begin
        drain();
      end
      report($sformatf("round %0d: %s reset of %0.1f ns, timing %0d", round, kind == 0 ? "core" : (kind == 1 ? "reg_clk" : "both"), length, mode));
    end
    offer_in_reset = 0;
    first_cycle_requests = 0;
    drain();
    check_quiet();
    report($sformatf("%0d core resets, %0d register accesses abandoned", core_resets, reg_abandoned));
    report($sformatf("abandoned writes: %0d performed, %0d not performed, %0d perhaps performed", model.writes_performed,
                     model.writes_withdrawn, model.writes_uncertain));
    if (walks_cut == 0) begin
      fail("bench: no core reset was seen to cut a walk");
    end
    report($sformatf("%0d resets cut a walk, as the sequence entries read back show", walks_cut));
    report($sformatf("core resets found a DMA beat offered %0d times, a completion waiting %0d, a plan in flight %0d, PHY answers due %0d, a register access open %0d",
                     hit_dma, hit_completion, hit_plan, hit_answer, hit_register));
    test_mode_resets();
  endtask

  // In test mode the core reset pin bypasses its synchronizer, so ports and
  // state follow the pin on the first edge after it changes. Once from idle
  // and once in mid-traffic.
  task automatic test_mode_resets();
    bit ready_before;

    @(posedge core_clk);
    #(0.5 * core_period);
    test_mode = 1'b1;
    for (int pulse = 0; pulse < 2; pulse++) begin
      if (pulse == 1) begin
        for (int i = 0; i < 4; i++) begin
          send(random_below(3), 1 + random_below(300));
        end
        wait_cycles(30 + random_below(300));
      end

      // pin low between edges
      @(posedge core_clk);
      #(0.3 * core_period + 0.001 * random_below(int'(core_period * 500.0)));
      ready_before = dma_tready;
      core_pin_time = $realtime;
      core_rst_n = 1'b0;
      @(posedge core_clk);
      #(0.1 * core_period);
      if (dma_tready || phy_plan_valid || phy_rsp_valid || cpl_valid) begin
        fail($sformatf("in test mode the ports were not in reset on the first edge after the pin fell: dma_tready %0d phy_plan_valid %0d phy_rsp_valid %0d cpl_valid %0d",
                       dma_tready, phy_plan_valid, phy_rsp_valid, cpl_valid));
      end
      if (pulse == 0 && !ready_before) begin
        fail("bench: dma_tready was 0 on an idle block before the test-mode reset");
      end
      #(100.0);

      // pin high between edges
      @(posedge core_clk);
      #(0.6 * core_period);
      core_rst_n = 1'b1;
      @(posedge core_clk);
      #(0.1 * core_period);
      if (!dma_tready) begin
        fail("in test mode dma_tready was still 0 on the first edge after the core reset pin rose");
      end
      wait_cycles(4);
      recover_tables();
      send(random_below(3), 1 + random_below(300));
      drain();
    end

    // the synchronizer has long seen the pin high, so leaving test mode changes nothing
    #(0.5 * core_period);
    test_mode = 1'b0;
    check_quiet();
    report("core resets in test mode took effect on the first edge after the pin changed");
  endtask

  // Each reset alone and both together in each cycle of a register transfer
  task automatic test_crossing();
    int address;
    bit write;
    logic [31:0] value;
    logic [31:0] data;
    bit done;
    int kind;
    int offset;

    load_stations(4, 3);
    load_group(0, members_between(0, 3));
    report("tables loaded");
    dma_gating = 1;
    phy_mode = PHY_PPDU;
    plan_auto = 1;

    for (int step = 0; step < 3 * 64; step++) begin
      kind = step % 3;
      offset = step / 3;
      write = (offset % 2) == 0;
      case (random_below(5))
        0: address = REG_LIMIT + random_below(USERS);
        1: address = REG_SEQUENCE + random_below(4);
        2: address = REG_SCRATCH;
        3: address = REG_BITMAP + 8 + random_below(8);
        default: address = REG_ACCEPTED;
      endcase
      value = address >= REG_LIMIT && address < REG_LIMIT + 16 ? random_below(40) : random_word();
      if (address == REG_ACCEPTED) begin
        write = 0;
      end
      send(0, 1 + random_below(64));
      wait_walks();
      fork
        begin
          reg_access(write, address, value, data, done);
        end
      join_none
      @(posedge reg_clk);
      wait_cycles(offset);
      #(0.05 + 0.001 * random_below(int'(core_period * 1000.0) - 100));
      pulse_resets(kind != 1, kind != 0, 100.0);
      wait_reset_over();
      while (reg_busy) begin
        @(posedge reg_clk);
      end
      recover_tables();
      reg_check(address);
    end
    drain();
    check_quiet();
    report($sformatf("%0d core resets, %0d register accesses abandoned", core_resets, reg_abandoned));
    report($sformatf("abandoned writes: %0d performed, %0d not performed, %0d perhaps performed", model.writes_performed,
                     model.writes_withdrawn, model.writes_uncertain));
  endtask

  // A sequence write raised after edge raise_edge from the reg_rst_n fall,
  // read back in the first cycle after the reset. The reset takes effect on
  // edge 3, so a request raised after edge 2 is never taken, and one raised
  // after edge 1 reaches the core side unless the core reset holds it.
  task automatic reset_edge_write(int raise_edge, bit core, logic [31:0] value, logic [31:0] expected, string outcome);
    int address;
    logic [31:0] unused;
    logic [31:0] data;
    bit done;
    string name;

    address = REG_SEQUENCE + 9;
    name = $sformatf("write of %08h raised after edge %0d of the reg_clk reset", value, raise_edge);
    if (core) begin
      name = {name, " with the core reset"};
    end

    // pin low between two edges
    @(posedge reg_clk);
    #(0.5 + 0.1 * random_below(int'(reg_period * 10.0) - 10));
    fork
      pulse_resets(core, 1, 100.0 + random_below(51));
    join_none

    // the host takes the command on the edge after which reg_req rises
    repeat (raise_edge - 1) begin
      @(posedge reg_clk);
      #(0.1 * reg_period);
    end
    reg_access(1, address, value, unused, done);
    if (done) begin
      fail($sformatf("bench: the %s was not abandoned", name));
    end

    // read in the first cycle after the reset
    while (!reg_sync2) begin
      @(posedge reg_clk);
    end
    reg_access(0, address, '0, data, done, 1);
    if (model.last_abandoned == null || model.last_abandoned.data !== value || model.last_abandoned.outcome != outcome) begin
      fail($sformatf("bench: the model did not find the %s %s", name, outcome));
    end
    if (!done || data !== expected) begin
      fail($sformatf("the %s: register %03h read %08h after the reset, expected %08h", name, address, data, expected));
    end
    report($sformatf("%s: %s, read %08h", name, outcome, data));
  endtask

  // A SCRATCH read with the core reset pin falling in the middle of core
  // cycle step, counted from the last core edge before the reg_clk edge that
  // takes the request. The core side can finish the read on the fourth core
  // edge after that reg_clk edge at the earliest, and at step 1 the reset
  // takes effect on exactly that edge.
  task automatic reset_edge_read(int step, output bit restarted, output bit on_edge, output bit old_value);
    logic [31:0] value;
    logic [31:0] data;
    bit done;
    realtime request_time;
    register_window access;

    value = random_word() | 32'h1;
    reg_write(REG_SCRATCH, value);

    // the host raises reg_req after the next reg_clk edge
    fork
      reg_access(0, REG_SCRATCH, '0, data, done);
    join_none
    do begin
      @(posedge reg_clk);
      #(0.5 * reg_period);
    end while (host_state != HOST_REQUEST || host_sampled);
    request_time = reg_edge_time + reg_period;

    // pin low between two core edges
    while (core_edge_time + core_period < request_time) begin
      @(posedge core_clk);
    end
    #((step + 0.5) * core_period);
    fork
      pulse_resets(1, 0, 100.0);
    join_none

    while (!host_sampled) begin
      @(posedge reg_clk);
    end
    access = model.window;
    if (access == null || access.address != REG_SCRATCH) begin
      fail($sformatf("bench: the SCRATCH read of step %0d closed before the core reset", step));
      return;
    end
    while (!core_sync2) begin
      @(posedge core_clk);
    end
    wait_reset_over();
    while (reg_busy) begin
      @(posedge reg_clk);
    end

    restarted = access.restarted_by_reset();
    on_edge = restarted && access.reset_cycles[0] == access.taken_cycle + 5;
    old_value = !restarted && data === value;
    if (!done) begin
      fail($sformatf("bench: the SCRATCH read of step %0d was abandoned", step));
    end else if (restarted && data !== 32'h0) begin
      fail($sformatf("SCRATCH read %08h, the value from before a core reset that took effect %0d core edges after the reg_clk edge that took the read, expected 00000000 from the access started again after it",
                     data, access.reset_cycles[0] - 1 - access.taken_cycle));
    end
  endtask

  // Writes raised in the last reg_clk cycles before the reg_clk reset takes
  // effect, then reads that meet the core reset
  task automatic test_reset_edge();
    logic [31:0] kept;
    logic [31:0] withdrawn;
    logic [31:0] performed;
    bit restarted;
    bit on_edge;
    bit old_value;
    int restarts;
    int edge_restarts;
    int old_values;

    for (int round = 0; round < 3; round++) begin
      kept = random_word();
      withdrawn = kept ^ (32'h1 << random_below(32));
      performed = ~kept;
      reg_write(REG_SEQUENCE + 9, kept);
      reg_check(REG_SEQUENCE + 9);

      reset_edge_write(2, 0, withdrawn, kept, "not performed");
      reset_edge_write(1, 0, performed, performed, "performed");
      reset_edge_write(1, 1, kept, performed, "not performed");
      reset_edge_write(2, 1, withdrawn, performed, "not performed");
    end

    restarts = 0;
    edge_restarts = 0;
    old_values = 0;
    for (int round = 0; round < 3; round++) begin
      for (int step = 0; step < 24; step++) begin
        reset_edge_read(step, restarted, on_edge, old_value);
        restarts += restarted;
        edge_restarts += on_edge;
        old_values += old_value;
      end
    end
    if (edge_restarts == 0 || old_values == 0) begin
      fail($sformatf("bench: of the SCRATCH reads under a core reset %0d restarted on the completion edge and %0d kept the old value",
                     edge_restarts, old_values));
    end
    report($sformatf("SCRATCH reads under a core reset: %0d started again, %0d of them with the reset on the completion edge, %0d returned the value from before it",
                     restarts, edge_restarts, old_values));
  endtask

  // Watchdog
  initial begin
    #(400_000.0);
    fail("watchdog: the run did not finish in 400 us of simulated time");
    finish_fail();
  end

  initial begin
    string why;
    if ($value$plusargs("test=%s", test_name)) begin
    end
    if ($value$plusargs("seed=%d", seed)) begin
    end
    random_state = random_state ^ (32'h9e37_79b9 * (seed + 1));
    why = self_test();
    if (why != "") begin
      fail({"model self-test: ", why});
    end
    first_cycle_requests = test_name == "plans";
    start_run();
    case (test_name)
      "workload": test_workload();
      "plans": test_plans();
      "review": test_review();
      "tables": test_tables();
      "phy": test_phy();
      "pages": test_pages();
      "resets": test_resets();
      "crossing": test_crossing();
      "reset_edge": test_reset_edge();
      default: fail({"unknown test ", test_name});
    endcase
    pass();
  end

endmodule
