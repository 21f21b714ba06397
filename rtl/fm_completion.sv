// Completions in acceptance order, at most one a cycle
module fm_completion
  import fm_pkg::*;
(
  input  logic clk,
  input  logic rst,
  input  logic rst_next,
  input  logic scan_en,

  // MSDU table
  output logic [SLOT_W-1:0] retire_slot,
  input  logic retire_done,
  input  logic [NUMBER_W-1:0] retire_number,
  input  logic [COUNT_W-1:0] retire_sent,
  input  logic [COUNT_W-1:0] retire_deferred,
  input  logic retire_error,
  output logic retire_free,

  // Completion link
  output logic cpl_valid,
  input  logic cpl_ready,
  output logic [31:0] cpl_data,

  // Register bus
  input  logic cfg_valid,
  input  logic cfg_we,
  input  logic [11:0] cfg_addr,
  input  logic [31:0] cfg_wdata,
  output logic cfg_ack,
  output logic [31:0] cfg_rdata
);

  logic held;
  logic taken;
  logic load;
  logic [NUMBER_W-1:0] held_number;
  logic [COUNT_W-1:0] held_sent;
  logic [COUNT_W-1:0] held_deferred;
  logic held_error;
  logic [31:0] completed;
  logic held_clk;

  logic held_next;

  assign taken = cpl_valid & cpl_ready;
  assign load = retire_done & (~held | cpl_ready);

  // Completion held for the DMA
  always_comb begin
    held_next = held;
    if (rst) begin
      held_next = 1'b0;
    end else if (load) begin
      held_next = 1'b1;
    end else if (taken) begin
      held_next = 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    held <= held_next;
    cpl_valid <= held_next & ~rst_next;
  end

  // Output register
  // retire_slot names the next slot to report, so it moves on when a
  // completion is loaded rather than when it is taken. That lets the next
  // completion load in the cycle the held one leaves. COMPLETED counts on
  // retire_free, a cycle after the take, to keep its carry chain off
  // cpl_ready.
  always_ff @(posedge clk) begin
    if (rst) begin
      retire_slot <= '0;
      retire_free <= 1'b0;
      completed <= '0;
    end else begin
      if (load) begin
        retire_slot <= retire_slot + SLOT_W'(1);
      end
      retire_free <= taken;
      if (retire_free) begin
        completed <= completed + 32'd1;
      end
    end
  end

  fm_clock_gate u_held_gate (
    .clk(clk),
    .enable(load),
    .scan_en(scan_en),
    .gated_clk(held_clk)
  );

  always_ff @(posedge held_clk) begin
    held_number <= retire_number;
    held_sent <= retire_sent;
    held_deferred <= retire_deferred;
    held_error <= retire_error;
  end

  assign cpl_data = {5'd0, held_error, held_deferred, held_sent, held_number};

  // COMPLETED register
  logic cfg_mine;

  assign cfg_mine = cfg_valid & (register_owner(cfg_addr) == OWNER_COMPLETION);

  always_ff @(posedge clk) begin
    if (rst) begin
      cfg_ack <= 1'b0;
      cfg_rdata <= '0;
    end else begin
      cfg_ack <= cfg_mine;
      cfg_rdata <= (cfg_mine & ~cfg_we) ? completed : '0;
    end
  end

endmodule
