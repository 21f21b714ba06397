// Sixteen per-user descriptor queues, one two-port macro each. Copies are
// written as two words through a broadcast register next to the macros, and
// every queue keeps a head register with the pointer word of its oldest
// unplanned copy for the allocator. The assembler's reads take the read port
// ahead of the head fetch and return two cycles later through one select.
module fm_user_queues
  import fm_pkg::*;
(
  input  logic clk,
  input  logic rst,
  input  logic scan_en,

  // Copy writes from the replicator
  input  logic write_valid,
  input  logic [USER_W-1:0] write_user,
  input  logic [63:0] write_data,

  // Heads for the allocator
  output logic [USERS-1:0] head_valid,
  output logic [USERS*LENGTH_W-1:0] head_length,
  output logic [USERS*MCS_W-1:0] head_mcs,
  output logic [USERS*STA_W-1:0] head_sta,
  input  logic [USERS-1:0] plan_take,

  // Reads and releases from the assembler
  output logic [USERS-1:0] copy_planned,
  input  logic read_valid,
  output logic read_ready,
  input  logic [USER_W-1:0] read_user,
  input  logic read_word,
  output logic data_valid,
  output logic [USER_W-1:0] data_user,
  output logic data_word,
  output logic [63:0] data,
  input  logic release_valid,
  input  logic [USER_W-1:0] release_user
);

  localparam logic [QPTR_W-1:0] COPY_WORDS = QPTR_W'(2);

  // Broadcast write register
  logic broadcast_valid;
  logic [USER_W-1:0] broadcast_user;
  logic [63:0] broadcast_data;
  logic broadcast_clk;

  always_ff @(posedge clk) begin
    if (rst) begin
      broadcast_valid <= 1'b0;
    end else begin
      broadcast_valid <= write_valid;
    end
  end

  fm_clock_gate u_broadcast_gate (
    .clk(clk),
    .enable(write_valid),
    .scan_en(scan_en),
    .gated_clk(broadcast_clk)
  );

  always_ff @(posedge broadcast_clk) begin
    broadcast_user <= write_user;
    broadcast_data <= write_data;
  end

  // Assembler read, tagged with a one-hot user for the data select
  logic read_take;
  logic [USERS-1:0] assembler_reads;
  logic read_tag_valid;
  logic [USERS-1:0] read_tag_select;
  logic [USER_W-1:0] read_tag_user;
  logic read_tag_word;

  assign read_ready = ~rst;
  assign read_take = read_valid & read_ready;
  assign assembler_reads = USERS'(read_take) << read_user;

  always_ff @(posedge clk) begin
    if (rst) begin
      read_tag_valid <= 1'b0;
    end else begin
      read_tag_valid <= read_take;
    end
  end

  always_ff @(posedge clk) begin
    read_tag_select <= assembler_reads;
    read_tag_user <= read_user;
    read_tag_word <= read_word;
  end

  // Queues
  logic [USERS-1:0] write_hits;
  logic [USERS-1:0] release_hits;
  logic [USERS*64-1:0] read_data;

  assign write_hits = USERS'(broadcast_valid) << broadcast_user;
  assign release_hits = USERS'(release_valid) << release_user;

  for (genvar user = 0; user < USERS; user++) begin : g_user
    logic [QPTR_W-1:0] write_pointer;
    logic [QPTR_W-1:0] plan_pointer;
    logic [QPTR_W-1:0] release_pointer;
    logic [QPTR_W-1:0] plan_next;
    logic [QPTR_W-1:0] release_next;
    logic write;
    logic assembler_read;
    logic unplanned;
    logic fetch;
    logic fetching;
    logic [5:0] read_address;
    logic head_clk;
    logic [LENGTH_W-1:0] length;
    logic [MCS_W-1:0] mcs;
    logic [STA_W-1:0] station;

    assign write = write_hits[user];
    assign assembler_read = assembler_reads[user];

    // The fetch waits until the write pointer has passed the pointer word, so
    // it never reads a word in the cycle that writes it and gets the old one.
    assign unplanned = write_pointer[QPTR_W-1:1] != plan_pointer[QPTR_W-1:1];
    assign fetch = unplanned & ~head_valid[user] & ~fetching & ~assembler_read;
    assign read_address = assembler_read ? {release_pointer[5:1], read_word} : {plan_pointer[5:1], 1'b1};

    fm_sram_queue u_queue (
      .clk(clk),
      .write(write),
      .write_address(write_pointer[5:0]),
      .write_data(broadcast_data),
      .read(assembler_read | fetch),
      .read_address(read_address),
      .read_data(read_data[user*64 +: 64])
    );

    // Pointers
    assign plan_next = plan_take[user] ? plan_pointer + COPY_WORDS : plan_pointer;
    assign release_next = release_hits[user] ? release_pointer + COPY_WORDS : release_pointer;

    always_ff @(posedge clk) begin
      if (rst) begin
        write_pointer <= '0;
        plan_pointer <= '0;
        release_pointer <= '0;
        copy_planned[user] <= 1'b0;
      end else begin
        if (write) begin
          write_pointer <= write_pointer + QPTR_W'(1);
        end
        plan_pointer <= plan_next;
        release_pointer <= release_next;
        copy_planned[user] <= plan_next != release_next;
      end
    end

    // Head fetch
    always_ff @(posedge clk) begin
      if (rst) begin
        fetching <= 1'b0;
        head_valid[user] <= 1'b0;
      end else begin
        fetching <= fetch;
        if (plan_take[user]) begin
          head_valid[user] <= 1'b0;
        end else if (fetching) begin
          head_valid[user] <= 1'b1;
        end
      end
    end

    fm_clock_gate u_head_gate (
      .clk(clk),
      .enable(fetching),
      .scan_en(scan_en),
      .gated_clk(head_clk)
    );

    always_ff @(posedge head_clk) begin
      length <= read_data[user*64+PTR_LENGTH_LSB +: LENGTH_W];
      mcs <= read_data[user*64+PTR_MCS_LSB +: MCS_W];
      station <= read_data[user*64+PTR_STA_LSB +: STA_W];
    end

    assign head_length[user*LENGTH_W +: LENGTH_W] = length;
    assign head_mcs[user*MCS_W +: MCS_W] = mcs;
    assign head_sta[user*STA_W +: STA_W] = station;
  end

  // Read data select
  logic [63:0] selected_data;
  logic data_clk;

  fm_onehot_select #(
    .COUNT(USERS),
    .WIDTH(64)
  ) u_data_select (
    .select(read_tag_select),
    .entries(read_data),
    .value(selected_data)
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      data_valid <= 1'b0;
    end else begin
      data_valid <= read_tag_valid;
    end
  end

  fm_clock_gate u_data_gate (
    .clk(clk),
    .enable(read_tag_valid),
    .scan_en(scan_en),
    .gated_clk(data_clk)
  );

  always_ff @(posedge data_clk) begin
    data_user <= read_tag_user;
    data_word <= read_tag_word;
    data <= selected_data;
  end

endmodule
