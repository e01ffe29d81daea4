// The APB slave on pclk carries each access into the core as a four-phase
// request and acknowledge. Address, data and direction are held in flops
// behind the request, and the read data is taken from the core's held
// acknowledge data once the acknowledge has crossed. While the core's ready
// level reads low, apb_ready and apb_slverr stand high, so every access ends in
// its first access cycle with an error and never reaches the core.
module apb_interface (
  input  logic        pclk,
  input  logic        rst_n,
  input  logic        apb_sel,
  input  logic        apb_enable,
  input  logic        apb_write,
  input  logic [15:0] apb_addr,
  input  logic [31:0] apb_wdata,
  output logic [31:0] apb_rdata,
  output logic        apb_ready,
  output logic        apb_slverr,
  output logic        request,
  output logic [15:0] request_address,
  output logic [31:0] request_data,
  output logic        request_write,
  input  logic        acknowledge,
  input  logic [31:0] acknowledge_data,
  input  logic        core_ready
);

  // port registers
  logic        port_select;
  logic        port_enable;
  logic        port_write;
  logic [15:0] port_address;
  logic [31:0] port_wdata;

  always_ff @(posedge pclk or negedge rst_n) begin
    if (!rst_n) begin
      port_select <= 1'b0;
      port_enable <= 1'b0;
    end else begin
      port_select <= apb_sel;
      port_enable <= apb_enable;
    end
  end

  always_ff @(posedge pclk) begin
    port_write <= apb_write;
    port_address <= apb_addr;
    port_wdata <= apb_wdata;
  end

  // levels from the core
  // These synchronizers are not reset by preset_n. They keep tracking the
  // core across an APB reset, so an access right after one is served at once.
  logic acknowledge_sync;
  logic core_ready_sync;

  synchronizer u_acknowledge_sync (
    .clk(pclk),
    .rst_n(1'b1),
    .async_in(acknowledge),
    .sync_out(acknowledge_sync)
  );

  synchronizer u_core_ready_sync (
    .clk(pclk),
    .rst_n(1'b1),
    .async_in(core_ready),
    .sync_out(core_ready_sync)
  );

  // settling after reset
  // An acknowledge that the core raised for a request abandoned by this reset
  // can still be on its way. No request is raised until it has crossed.
  logic [1:0] settle_count;
  logic       settled;

  assign settled = settle_count == 2'd3;

  always_ff @(posedge pclk or negedge rst_n) begin
    if (!rst_n) begin
      settle_count <= '0;
    end else if (!settled) begin
      settle_count <= settle_count + 2'd1;
    end
  end

  // access start
  // The registered port view lags by one cycle. An access is taken at its
  // setup cycle, or in an access cycle that no response has ended, which is
  // one that began while this side was still in reset.
  logic busy;
  logic ready_seen;
  logic start;
  logic raise;

  assign start = port_select & ~(port_enable & ready_seen) & ~apb_ready & ~busy;
  assign raise = (start | busy) & ~request & ~acknowledge_sync & core_ready_sync & settled;

  // handshake and response
  always_ff @(posedge pclk or negedge rst_n) begin
    if (!rst_n) begin
      busy <= 1'b0;
      request <= 1'b0;
      ready_seen <= 1'b0;
      apb_ready <= 1'b0;
      apb_slverr <= 1'b0;
      apb_rdata <= '0;
    end else begin
      ready_seen <= apb_ready;

      if (busy && !core_ready_sync) begin
        busy <= 1'b0;
        request <= 1'b0;
        apb_ready <= 1'b1;
        apb_slverr <= 1'b1;
        apb_rdata <= '0;
      end else if (busy && request && acknowledge_sync) begin
        busy <= 1'b0;
        request <= 1'b0;
        apb_ready <= 1'b1;
        apb_slverr <= 1'b0;
        apb_rdata <= acknowledge_data;
      end else if (busy) begin
        request <= request | raise;
      end else if (start && core_ready_sync) begin
        busy <= 1'b1;
        request <= raise;
        apb_ready <= 1'b0;
        apb_slverr <= 1'b0;
        apb_rdata <= '0;
      end else begin
        apb_ready <= ~core_ready_sync;
        apb_slverr <= ~core_ready_sync;
        apb_rdata <= '0;
      end
    end
  end

  // request holders
  // Loaded only as a request is raised and deliberately not reset, so a
  // preset_n pulse never changes what the core may still be reading.
  always_ff @(posedge pclk) begin
    if (raise) begin
      request_address <= port_address;
      request_data <= port_wdata;
      request_write <= port_write;
    end
  end

endmodule
