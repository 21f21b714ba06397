// The register port holds a host access on reg_clk and announces it to
// core_clk with a request level. The core side copies the access, runs it on
// the register bus, holds the read data and raises an acknowledge level that
// crosses back, where the data is captured and reg_ack stays up until the
// host lowers reg_req. Both levels then fall in turn before the next access.
module fm_reg_port
  import fm_pkg::*;
(
  input  logic core_clk,
  input  logic core_rst,
  input  logic core_rst_next,
  input  logic reg_clk,
  input  logic reg_rst,
  input  logic reg_rst_next,
  input  logic scan_en,

  // Host side
  input  logic reg_req,
  input  logic reg_we,
  input  logic [11:0] reg_addr,
  input  logic [31:0] reg_wdata,
  output logic reg_ack,
  output logic [31:0] reg_rdata,

  // Register bus
  output logic cfg_valid,
  output logic cfg_we,
  output logic [11:0] cfg_addr,
  output logic [31:0] cfg_wdata,
  input  logic cfg_ack,
  input  logic [31:0] cfg_rdata
);

  // Crossing registers
  // Each level and each held word goes from its register straight into a
  // synchronizer or a capture register of the other clock, with no logic
  // between. The held words change only while both levels are low.
  logic request_level;
  logic request_write;
  logic [11:0] request_address;
  logic [31:0] request_write_data;
  logic acknowledge_level;
  logic [31:0] response_data;

  // reg_clk side
  logic acknowledge_seen;
  logic reg_ack_held;
  logic request_start;
  logic response_arrived;
  logic request_clk;
  logic response_clk;

  // A request is neither started nor answered on the edge at which the reset
  // takes effect, because the other clock's side would still act on it.
  assign request_start = reg_req & ~request_level & ~acknowledge_seen & ~reg_ack_held & ~reg_rst & ~reg_rst_next;
  assign response_arrived = request_level & acknowledge_seen;

  logic reg_ack_next;

  assign reg_ack_next = ~reg_rst & (response_arrived | (reg_ack_held & reg_req));

  always_ff @(posedge reg_clk) begin
    if (reg_rst) begin
      request_level <= 1'b0;
    end else begin
      request_level <= request_start | (request_level & ~acknowledge_seen);
    end
    reg_ack_held <= reg_ack_next;
    reg_ack <= reg_ack_next & ~reg_rst_next;
  end

  fm_clock_gate u_request_gate (
    .clk(reg_clk),
    .enable(request_start),
    .scan_en(scan_en),
    .gated_clk(request_clk)
  );

  always_ff @(posedge request_clk) begin
    request_write <= reg_we;
    request_address <= reg_addr;
    request_write_data <= reg_wdata;
  end

  // The acknowledge synchronizer has no reset, so that after a reg_clk reset
  // an acknowledge that is still high keeps the next request back.
  fm_sync u_acknowledge_sync (
    .clk(reg_clk),
    .rst(1'b0),
    .async_in(acknowledge_level),
    .sync_out(acknowledge_seen)
  );

  fm_clock_gate u_response_gate (
    .clk(reg_clk),
    .enable(response_arrived),
    .scan_en(scan_en),
    .gated_clk(response_clk)
  );

  always_ff @(posedge response_clk) begin
    reg_rdata <= response_data;
  end

  // core_clk side
  // The request synchronizer has no reset either. During a core reset the
  // acknowledge level stays up for as long as the request does, so an access
  // that was acknowledged before the reset still completes with its data.
  logic request_seen;
  logic busy;
  logic access_start;
  logic port_owned;
  logic own_done;
  logic access_done;
  logic access_clk;
  logic [31:0] own_read_data;
  logic [31:0] scratch;
  logic scratch_clk;
  logic scratch_enable;
  logic data_clk;

  fm_sync u_request_sync (
    .clk(core_clk),
    .rst(1'b0),
    .async_in(request_level),
    .sync_out(request_seen)
  );

  // The same holds for the core side's start and its acknowledge.
  assign access_start = request_seen & ~acknowledge_level & ~busy & ~core_rst & ~core_rst_next;

  fm_clock_gate u_access_gate (
    .clk(core_clk),
    .enable(access_start),
    .scan_en(scan_en),
    .gated_clk(access_clk)
  );

  always_ff @(posedge access_clk) begin
    cfg_we <= request_write;
    cfg_addr <= request_address;
    cfg_wdata <= request_write_data;
  end

  assign port_owned = register_owner(cfg_addr) == OWNER_PORT;
  assign own_done = cfg_valid & port_owned;
  assign access_done = busy & (own_done | cfg_ack) & ~core_rst & ~core_rst_next;

  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      cfg_valid <= 1'b0;
      busy <= 1'b0;
    end else begin
      cfg_valid <= access_start;
      busy <= access_start | (busy & ~access_done);
    end
  end

  always_ff @(posedge core_clk) begin
    acknowledge_level <= request_seen & (acknowledge_level | access_done);
  end

  // Own registers
  always_comb begin
    if (cfg_addr == REG_ID) begin
      own_read_data = ID_VALUE;
    end else if (cfg_addr == REG_SCRATCH) begin
      own_read_data = scratch;
    end else begin
      own_read_data = '0;
    end
  end

  assign scratch_enable = (own_done & cfg_we & (cfg_addr == REG_SCRATCH)) | core_rst;

  fm_clock_gate u_scratch_gate (
    .clk(core_clk),
    .enable(scratch_enable),
    .scan_en(scan_en),
    .gated_clk(scratch_clk)
  );

  always_ff @(posedge scratch_clk) begin
    if (core_rst) begin
      scratch <= '0;
    end else begin
      scratch <= cfg_wdata;
    end
  end

  // Read data, 0 for a write
  fm_clock_gate u_data_gate (
    .clk(core_clk),
    .enable(access_done),
    .scan_en(scan_en),
    .gated_clk(data_clk)
  );

  always_ff @(posedge data_clk) begin
    if (cfg_we) begin
      response_data <= '0;
    end else if (port_owned) begin
      response_data <= own_read_data;
    end else begin
      response_data <= cfg_rdata;
    end
  end

endmodule
