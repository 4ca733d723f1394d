// Register port on cfg_clk with its crossings to the core. An access that this copy answers is
// acknowledged at the edge after its request is first seen, and the first copy of a pair passes
// requests for the second copy east and returns the answer a cycle after it arrives. A counter
// clear goes to the core, and a status snapshot comes back, each by a four-phase handshake.
module smvd_regs #(
  parameter LANES = 4
) (
  input cfg_clk,
  input cfg_rst_port_n,
  input cfg_rst_n,
  input chain_pos,
  input cfg_req,
  input cfg_we,
  input [7:0] cfg_addr,
  input [31:0] cfg_wdata,
  output reg cfg_ack,
  output reg [31:0] cfg_rdata,
  output reg east_cfg_req,
  output reg east_cfg_we,
  output reg [7:0] east_cfg_addr,
  output reg [31:0] east_cfg_wdata,
  input east_cfg_ack,
  input [31:0] east_cfg_rdata,
  input clk,
  input rst_n,
  input status_busy,
  input status_overflow,
  input status_malformed,
  input [15:0] status_jobs,
  output reg status_clear
);

  localparam [6:0] ADDR_ID = 7'h00;
  localparam [6:0] ADDR_STATUS = 7'h01;
  localparam [6:0] ADDR_JOBS = 7'h02;
  localparam [6:0] ADDR_CONTROL = 7'h03;
  localparam [6:0] ADDR_SCRATCH = 7'h04;

  localparam [7:0] LANE_COUNT = LANES;

  reg [31:0] scratch;
  reg clear_wanted;
  reg clear_request;
  reg snapshot_request;
  reg [18:0] shadow;

  reg [3:0] settle;
  reg clear_ack;
  reg snapshot_ack;
  reg [18:0] hold;

  wire clear_ack_seen;
  wire snapshot_ack_seen;
  wire clear_request_seen;
  wire snapshot_request_seen;

  // Access decode
  wire own = cfg_addr[7] == chain_pos;
  wire forward = ~chain_pos & cfg_addr[7];
  wire take = cfg_req & ~cfg_ack & ~east_cfg_req;
  wire east_done = east_cfg_req & east_cfg_ack;

  // A write takes effect at the edge where the host sees the acknowledge, so an access that a
  // reset abandons changes nothing.
  wire write_done = cfg_req & cfg_ack & cfg_we & own;

  // Read data
  wire seen_busy = shadow[18];
  wire seen_overflow = shadow[17];
  wire seen_malformed = shadow[16];
  wire [15:0] seen_jobs = shadow[15:0];

  reg [31:0] read_value;

  always @(*) begin
    case (cfg_addr[6:0])
      ADDR_ID: read_value = {16'h534D, 8'd1, LANE_COUNT};
      ADDR_STATUS: read_value = {28'd0, seen_malformed, seen_overflow, seen_busy, chain_pos};
      ADDR_JOBS: read_value = {16'd0, seen_jobs};
      ADDR_CONTROL: read_value = {31'd0, clear_wanted | clear_request};
      ADDR_SCRATCH: read_value = scratch;
      default: read_value = 32'd0;
    endcase
  end

  // Acknowledge, read data and east request
  always @(posedge cfg_clk) begin
    if (!cfg_rst_port_n) begin
      cfg_ack <= 1'b0;
      cfg_rdata <= 32'd0;
      east_cfg_req <= 1'b0;
    end else begin
      cfg_ack <= ((take & ~forward) | east_done) & cfg_rst_n;

      if (!cfg_rst_n)
        cfg_rdata <= 32'd0;
      else if (east_done)
        cfg_rdata <= east_cfg_rdata;
      else if (take & own)
        cfg_rdata <= read_value;
      else
        cfg_rdata <= 32'd0;

      east_cfg_req <= ((take & forward) | (east_cfg_req & ~east_cfg_ack)) & cfg_rst_n;
    end
  end

  // Forwarded request fields
  always @(posedge cfg_clk) begin
    if (!cfg_rst_n) begin
      east_cfg_we <= 1'b0;
      east_cfg_addr <= 8'd0;
      east_cfg_wdata <= 32'd0;
    end else if (take & forward) begin
      east_cfg_we <= cfg_we;
      east_cfg_addr <= cfg_addr;
      east_cfg_wdata <= cfg_wdata;
    end
  end

  // Scratch
  always @(posedge cfg_clk) begin
    if (!cfg_rst_n)
      scratch <= 32'd0;
    else if (write_done & (cfg_addr[6:0] == ADDR_SCRATCH))
      scratch <= cfg_wdata;
  end

  // Each handshake below restarts from idle after a reset of either side. A register-port reset
  // drops both requests, and the core drops its acknowledges well within the four cfg_clk cycles
  // that the reset lasts at least. A core reset drops both acknowledges, and the core then stays
  // idle for 15 cycles, nearly four of cfg_clk, so that the register side has finished with any
  // acknowledge that was in flight. Without that pause a late copy of the old acknowledge could
  // pass for the answer to a new request and put the two sides a phase apart. A clear still
  // requested is then done once more, which a reset core does not notice. The hold register
  // keeps its value through a core reset, so a copy already started reads stable data.

  // Clear request, cfg_clk side. A write during the four phases of an earlier clear is kept
  // and raises the next request, since the core may have acted before that write.
  wire clear_write = write_done & (cfg_addr[6:0] == ADDR_CONTROL) & cfg_wdata[0];
  wire clear_start = clear_wanted & ~clear_request & ~clear_ack_seen;

  always @(posedge cfg_clk) begin
    if (!cfg_rst_n) begin
      clear_wanted <= 1'b0;
      clear_request <= 1'b0;
    end else begin
      clear_wanted <= clear_write | (clear_wanted & ~clear_start);
      clear_request <= clear_start | (clear_request & ~clear_ack_seen);
    end
  end

  smvd_sync u_clear_ack_sync (
    .clk(cfg_clk),
    .rst_n(cfg_rst_n),
    .d(clear_ack),
    .q(clear_ack_seen)
  );

  // Status snapshot, cfg_clk side. The hold register cannot change while the acknowledge is
  // seen high, because the core takes a new value only after a new request, so the shadow
  // simply follows it for as long as the acknowledge is seen.
  always @(posedge cfg_clk) begin
    if (!cfg_rst_n)
      snapshot_request <= 1'b0;
    else
      snapshot_request <= ~snapshot_ack_seen;
  end

  always @(posedge cfg_clk) begin
    if (!cfg_rst_n)
      shadow <= 19'd0;
    else if (snapshot_ack_seen)
      shadow <= hold;
  end

  smvd_sync u_snapshot_ack_sync (
    .clk(cfg_clk),
    .rst_n(cfg_rst_n),
    .d(snapshot_ack),
    .q(snapshot_ack_seen)
  );

  // Pause after a core reset
  wire awake = &settle;

  always @(posedge clk) begin
    if (!rst_n)
      settle <= 4'd0;
    else if (!awake)
      settle <= settle + 4'd1;
  end

  // Clear, clk side
  smvd_sync u_clear_request_sync (
    .clk(clk),
    .rst_n(rst_n),
    .d(clear_request),
    .q(clear_request_seen)
  );

  always @(posedge clk) begin
    if (!rst_n) begin
      clear_ack <= 1'b0;
      status_clear <= 1'b0;
    end else begin
      clear_ack <= clear_request_seen & awake;
      status_clear <= clear_request_seen & awake & ~clear_ack;
    end
  end

  // Status snapshot, clk side
  smvd_sync u_snapshot_request_sync (
    .clk(clk),
    .rst_n(rst_n),
    .d(snapshot_request),
    .q(snapshot_request_seen)
  );

  wire snapshot_capture = snapshot_request_seen & awake & ~snapshot_ack;

  always @(posedge clk) begin
    if (!rst_n)
      snapshot_ack <= 1'b0;
    else
      snapshot_ack <= snapshot_request_seen & awake;
  end

  always @(posedge clk) begin
    if (snapshot_capture)
      hold <= {status_busy, status_overflow, status_malformed, status_jobs};
  end

endmodule
