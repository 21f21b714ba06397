`timescale 1ns / 1ps

// Four-state run of the top level: no control output may be x or z after reset
module fm_four_state_tb;

  localparam real CORE_PERIOD = 1.176;
  localparam real REG_PERIOD = 10.0;
  localparam real RESET_LENGTH = 120.0;
  localparam int WAIT_LIMIT = 2000;

  // Register addresses
  localparam int REG_ID = 'h000;
  localparam int REG_SCRATCH = 'h001;
  localparam int REG_COMPLETED = 'h007;
  localparam int REG_OCCUPANCY = 'h030;
  localparam int REG_STATION = 'h200;
  localparam int REG_SEQUENCE = 'h400;
  localparam int REG_BITMAP = 'h800;

  // Traffic
  localparam int GROUP = 3;
  localparam int LENGTH = 40;
  localparam int USER_A = 0;
  localparam int USER_B = 5;
  localparam int USER_IDLE = 9;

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

  // Clocks
  initial begin
    #0.4;
    forever begin
      core_clk = 1'b1;
      #(CORE_PERIOD / 2.0);
      core_clk = 1'b0;
      #(CORE_PERIOD / 2.0);
    end
  end

  initial begin
    #3.2;
    forever begin
      reg_clk = 1'b1;
      #(REG_PERIOD / 2.0);
      reg_clk = 1'b0;
      #(REG_PERIOD / 2.0);
    end
  end

  // Unknown control outputs: edges seen unknown, first and last
  localparam int CONTROLS = 10;
  string control_name [CONTROLS] = '{"dma_tready", "reg_ack", "phy_plan_valid", "phy_plan_last",
                                     "phy_plan_user_valid[0]", "phy_plan_user_valid[1]", "phy_rsp_valid",
                                     "phy_rsp_last", "phy_rsp_underrun", "cpl_valid"};
  logic [CONTROLS-1:0] controls;
  bit checking = 0;
  int unknown_edges [CONTROLS];
  realtime unknown_first [CONTROLS];
  realtime unknown_last [CONTROLS];

  assign controls = {cpl_valid, phy_rsp_underrun, phy_rsp_last, phy_rsp_valid, phy_plan_user_valid,
                     phy_plan_last, phy_plan_valid, reg_ack, dma_tready};

  initial begin
    for (int i = 0; i < CONTROLS; i++) begin
      unknown_edges[i] = 0;
    end
  end

  always @(posedge core_clk or posedge reg_clk) begin
    if (checking) begin
      for (int i = 0; i < CONTROLS; i++) begin
        if ($isunknown(controls[i])) begin
          if (unknown_edges[i] == 0) begin
            unknown_first[i] = $realtime;
          end
          unknown_edges[i]++;
          unknown_last[i] = $realtime;
        end
      end
    end
  end

  function automatic int report_unknown();
    int count;
    count = 0;
    for (int i = 0; i < CONTROLS; i++) begin
      if (unknown_edges[i] > 0) begin
        $display("FOUR-STATE FAIL %s unknown at %0d clock edges, from %0.3f ns to %0.3f ns",
                 control_name[i], unknown_edges[i], unknown_first[i], unknown_last[i]);
        count++;
      end
    end
    return count;
  endfunction

  task automatic give_up(string step);
    void'(report_unknown());
    $fatal(1, "FOUR-STATE FAIL traffic stopped: %s", step);
  endtask

  // Inputs change a fifth of a period after the edge, clear of the gated clocks
  task automatic core_cycle();
    @(posedge core_clk);
    #(0.2 * CORE_PERIOD);
  endtask

  task automatic reg_cycle();
    @(posedge reg_clk);
    #(0.2 * REG_PERIOD);
  endtask

  // Register access, four-phase
  task automatic reg_access(bit write, int address, logic [31:0] data, output logic [31:0] read_data);
    int waited;
    reg_cycle();
    reg_req = 1'b1;
    reg_we = write;
    reg_addr = address[11:0];
    reg_wdata = data;
    waited = 0;
    do begin
      reg_cycle();
      waited++;
      if (waited > 40) begin
        give_up($sformatf("no reg_ack for address %03h", address));
      end
    end while (reg_ack !== 1'b1);
    read_data = reg_rdata;
    reg_req = 1'b0;
    do begin
      reg_cycle();
    end while (reg_ack !== 1'b0);
  endtask

  task automatic reg_write(int address, logic [31:0] data);
    logic [31:0] ignored;
    reg_access(1, address, data, ignored);
  endtask

  task automatic reg_read(int address, output logic [31:0] data);
    reg_access(0, address, '0, data);
  endtask

  // One MSDU of LENGTH bytes, 32 to a beat
  task automatic send_msdu();
    int beats;
    int waited;
    beats = (LENGTH + 31) / 32;
    core_cycle();
    for (int beat = 0; beat < beats; beat++) begin
      dma_tvalid = 1'b1;
      dma_tuser_group = 6'(GROUP);
      dma_tuser_ac = 2'd1;
      dma_tlast = beat == beats - 1;
      dma_tkeep = dma_tlast ? 32'((64'd1 << (LENGTH - 32 * beat)) - 1) : '1;
      for (int i = 0; i < 8; i++) begin
        dma_tdata[32*i +: 32] = 32'h1000_0000 * beat + 32'h0101_0101 * i;
      end
      waited = 0;
      do begin
        @(posedge core_clk);
        waited++;
        if (waited > WAIT_LIMIT) begin
          give_up("dma_tready stayed low");
        end
      end while (dma_tready !== 1'b1);
      #(0.2 * CORE_PERIOD);
    end
    dma_tvalid = 1'b0;
    dma_tlast = 1'b0;
  endtask

  // Plan request and its beats
  task automatic request_plan(output int users);
    int waited;
    users = 0;
    core_cycle();
    phy_plan_req = 1'b1;
    core_cycle();
    phy_plan_req = 1'b0;
    waited = 0;
    forever begin
      @(posedge core_clk);
      if (phy_plan_valid === 1'b1) begin
        users += int'(phy_plan_user_valid[0]) + int'(phy_plan_user_valid[1]);
        if (phy_plan_last === 1'b1) begin
          break;
        end
      end
      waited++;
      if (waited > WAIT_LIMIT) begin
        give_up("no last plan beat");
      end
    end
    #(0.2 * CORE_PERIOD);
  endtask

  // One PHY word request, answered four cycles later
  task automatic phy_request(int user, output bit last, output bit underrun);
    int waited;
    phy_req_valid = 1'b1;
    phy_req_user = 4'(user);
    core_cycle();
    phy_req_valid = 1'b0;
    waited = 0;
    forever begin
      @(posedge core_clk);
      if (phy_rsp_valid === 1'b1) begin
        break;
      end
      waited++;
      if (waited > 8) begin
        give_up($sformatf("no PHY answer for user %0d", user));
      end
    end
    last = phy_rsp_last;
    underrun = phy_rsp_underrun;
    #(0.2 * CORE_PERIOD);
  endtask

  // Words of one copy, repeating after underruns
  task automatic read_copy(int user, output int words);
    bit last;
    bit underrun;
    int requests;
    words = 0;
    requests = 0;
    do begin
      phy_request(user, last, underrun);
      if (!underrun) begin
        words++;
      end
      requests++;
      if (requests > 200) begin
        give_up($sformatf("copy of user %0d never ended", user));
      end
    end while (!last);
  endtask

  initial begin
    logic [31:0] data;
    int users;
    int words_a;
    int words_b;
    int waited;
    bit last;
    bit underrun;
    int unknown;

    // Both resets from the start. Checks begin once both synchronizers
    // have passed them on, and the pins are released at 120 ns.
    repeat (3) begin
      @(posedge reg_clk);
    end
    repeat (3) begin
      @(posedge core_clk);
    end
    checking = 1;
    #(RESET_LENGTH - $realtime);
    reg_rst_n = 1'b1;
    core_rst_n = 1'b1;
    repeat (4) begin
      reg_cycle();
    end

    // Register write and read
    reg_write(REG_SCRATCH, 32'h5a5a_0f0f);
    reg_read(REG_SCRATCH, data);
    $display("SCRATCH read %08h", data);
    reg_read(REG_ID, data);
    $display("ID read %08h", data);

    // Two members of one group, on two users
    reg_write(REG_STATION + 2 * 0, 32'h0000_0a02);
    reg_write(REG_STATION + 2 * 0 + 1, {8'h0, 4'd7, 4'(USER_A), 16'h0200});
    reg_write(REG_STATION + 2 * 1, 32'h0000_0b04);
    reg_write(REG_STATION + 2 * 1 + 1, {8'h0, 4'd3, 4'(USER_B), 16'h0200});
    reg_write(REG_SEQUENCE + 0, 32'd100);
    reg_write(REG_SEQUENCE + 1, 32'd200);
    for (int w = 0; w < 8; w++) begin
      reg_write(REG_BITMAP + 8 * GROUP + w, w == 0 ? 32'h3 : 32'h0);
    end

    // One small MSDU, walked into both queues
    send_msdu();
    waited = 0;
    do begin
      reg_read(REG_OCCUPANCY + USER_B, data);
      waited++;
      if (waited > 20) begin
        give_up("the copy of user B never reached its queue");
      end
    end while (data[5:0] == 6'd0);

    // Plan, PHY words, a request with nothing planned
    request_plan(users);
    $display("plan of %0d users", users);
    repeat (20) begin
      core_cycle();
    end
    read_copy(USER_A, words_a);
    read_copy(USER_B, words_b);
    phy_request(USER_IDLE, last, underrun);
    $display("user %0d words %0d, user %0d words %0d, idle user answered last %0d underrun %0d",
             USER_A, words_a, USER_B, words_b, last, underrun);

    // Completion
    cpl_ready = 1'b1;
    waited = 0;
    do begin
      @(posedge core_clk);
      waited++;
      if (waited > WAIT_LIMIT) begin
        give_up("no completion");
      end
    end while (cpl_valid !== 1'b1);
    $display("completion %08h", cpl_data);
    #(0.2 * CORE_PERIOD);
    cpl_ready = 1'b0;
    repeat (4) begin
      core_cycle();
    end
    reg_read(REG_COMPLETED, data);
    $display("COMPLETED read %08h", data);

    unknown = report_unknown();
    if (unknown > 0) begin
      $fatal(1, "FOUR-STATE FAIL %0d control outputs were unknown after reset", unknown);
    end
    $display("FOUR-STATE PASS at %0.1f ns", $realtime);
    $finish;
  end

endmodule
