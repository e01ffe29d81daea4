// The clk half of the APB handshake: it takes each request once its level has
// crossed, holds a copy of address, data and direction, and serves it from the
// register file or routes it to an equalizer or bank engine. It then raises
// the acknowledge with the read data held behind it, and drops it when the
// request falls. A request that falls before it is served is finished without
// an acknowledge, because its requester has been reset. Acknowledges and read
// data from the equalizer and the banks are registered here first, so that
// the wires from across the die end at a flop.
module core_access
  import xcvr_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,
  input  logic                   core_ready,
  input  logic                   request,
  input  logic [15:0]            request_address,
  input  logic [31:0]            request_data,
  input  logic                   request_write,
  output logic                   acknowledge,
  output logic [31:0]            acknowledge_data,
  output logic [1:0]             phase,
  input  logic [1:0]             rx_phase,
  input  logic                   tx_data,
  output logic                   mod_train,
  output logic [19:0]            step,
  output logic [19:0]            tr_nominal,
  output logic [4:0]             tr_kp,
  output logic [4:0]             tr_ki,
`ifdef GUARD
  output logic [5:0]             guard_threshold,
  output logic                   guard_enabled,
`endif
  input  logic [31:0]            error_power,
  input  logic                   frame_pulse,
  input  logic [STATUS_BITS-1:0] status_events,
  output logic                   ffe_req,
  output logic                   ffe_write,
  output logic [4:0]             ffe_index,
  output logic [20:0]            ffe_wdata,
  input  logic                   ffe_ack,
  input  logic [20:0]            ffe_rdata,
  output logic [BANKS-1:0]       bank_req,
  output logic                   bank_write,
  output logic [5:0]             bank_word,
  output logic                   bank_half,
  output logic [31:0]            bank_wdata,
  input  logic [BANKS-1:0]       bank_ack,
  input  logic [BANKS*32-1:0]    bank_rdata
);

  // request from the APB side
  logic request_sync;

  synchronizer u_request_sync (
    .clk(clk),
    .rst_n(rst_n),
    .async_in(request),
    .sync_out(request_sync)
  );

  // access in progress
  logic        decode;
  logic        waiting;
  logic        local_done;
  logic        request_lost;
  logic        capture;
  logic [15:2] access_address;
  logic [31:0] access_data;
  logic        access_write;

  // The APB side holds address, data and direction from before it raises the
  // request, so they are stable here once the request level has crossed.
  assign capture = request_sync & core_ready & ~decode & ~waiting & ~local_done & ~acknowledge;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      access_address <= '0;
      access_data <= '0;
      access_write <= 1'b0;
    end else if (capture) begin
      access_address <= request_address[15:2];
      access_data <= request_data;
      access_write <= request_write;
    end
  end

  // address decode
  logic             ffe_page;
  logic [BANKS-1:0] bank_select;
  logic             remote;

  assign ffe_page = access_address[15:7] == ADDR_FFE_BASE[15:7];

  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      bank_select[b] = access_address[15:9] == ADDR_BANK_BASE[15:9] + 7'(b);
    end
  end

  assign remote = ffe_page | (|bank_select);

  // sticky status and frame count
  // An event in the same cycle as a write-1-to-clear of its bit leaves the bit
  // set, so no event is lost.
  logic [STATUS_BITS-1:0] status;
  logic [STATUS_BITS-1:0] status_clear;
  logic [31:0]            frames;

  assign status_clear = (decode && access_write && access_address == ADDR_STATUS[15:2]) ? access_data[STATUS_BITS-1:0] : '0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      status <= '0;
      frames <= '0;
    end else begin
      status <= (status & ~status_clear) | status_events;
      frames <= frames + 32'(frame_pulse);
    end
  end

  // control registers, clocked only on a write
  logic control_write;
  logic control_clk;

  always_comb begin
    control_write = 1'b0;
    if (decode && access_write) begin
      case (access_address)
        ADDR_CTRL[15:2]: control_write = 1'b1;
        ADDR_STEP[15:2]: control_write = 1'b1;
        ADDR_TR_NOMINAL[15:2]: control_write = 1'b1;
        ADDR_TR_GAIN[15:2]: control_write = 1'b1;
        default: control_write = 1'b0;
      endcase
    end
  end

  clock_gate u_control_gate (
    .clk(clk),
    .enable(control_write),
    .test_enable(scan_en),
    .gated_clk(control_clk)
  );

  always_ff @(posedge control_clk or negedge rst_n) begin
    if (!rst_n) begin
      phase <= PHASE_IDLE;
      mod_train <= 1'b0;
      step <= STEP_RESET;
      tr_nominal <= TR_NOMINAL_RESET;
      tr_kp <= TR_KP_RESET;
      tr_ki <= TR_KI_RESET;
    end else begin
      if (access_address == ADDR_CTRL[15:2]) begin
        phase <= access_data[1:0];
        mod_train <= access_data[4];
      end

      if (access_address == ADDR_STEP[15:2]) begin
        step <= access_data[19:0];
      end

      if (access_address == ADDR_TR_NOMINAL[15:2]) begin
        tr_nominal <= access_data[19:0];
      end

      if (access_address == ADDR_TR_GAIN[15:2]) begin
        tr_kp <= access_data[4:0];
        tr_ki <= access_data[12:8];
      end
    end
  end

`ifdef GUARD
  // guard threshold
  // It takes the same write strobe as the control registers, but runs on the
  // free-running clock with a hold, because its flops are spares on a leaf of
  // that clock. The zero test is made once here for both error copies.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      guard_threshold <= '0;
    end else if (decode && access_write && access_address == ADDR_GUARD[15:2]) begin
      guard_threshold <= access_data[5:0];
    end
  end

  assign guard_enabled = guard_threshold != 6'd0;

`endif
  // register read
  // The address is decoded into a one-hot select in the decode cycle, and the
  // read completes in the cycle after, so the address lines, which also run
  // to every bank, stay out of the read path.
`ifdef GUARD
  logic [8:0]  register_select;
`else
  logic [7:0]  register_select;
`endif
  logic [31:0] register_value;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      register_select <= '0;
    end else begin
      register_select[0] <= access_address == ADDR_ID[15:2];
      register_select[1] <= access_address == ADDR_CTRL[15:2];
      register_select[2] <= access_address == ADDR_STATUS[15:2];
      register_select[3] <= access_address == ADDR_STEP[15:2];
      register_select[4] <= access_address == ADDR_TR_NOMINAL[15:2];
      register_select[5] <= access_address == ADDR_TR_GAIN[15:2];
      register_select[6] <= access_address == ADDR_ERROR_POWER[15:2];
      register_select[7] <= access_address == ADDR_FRAMES[15:2];
`ifdef GUARD
      register_select[8] <= access_address == ADDR_GUARD[15:2];
`endif
    end
  end

  assign register_value = ({32{register_select[0]}} & ID_VALUE)
                        | ({32{register_select[1]}} & {20'd0, rx_phase, 1'b0, tx_data, 3'd0, mod_train, 2'd0, phase})
                        | ({32{register_select[2]}} & 32'(status))
                        | ({32{register_select[3]}} & {12'd0, step})
                        | ({32{register_select[4]}} & {12'd0, tr_nominal})
                        | ({32{register_select[5]}} & {19'd0, tr_ki, 3'd0, tr_kp})
                        | ({32{register_select[6]}} & error_power)
`ifdef GUARD
                        | ({32{register_select[8]}} & 32'(guard_threshold))
`endif
                        | ({32{register_select[7]}} & frames);

  // equalizer and bank routing
  // Each request is held until its unit's acknowledge has been registered
  // here, and falls in the cycle after that. Every unit ignores its request
  // in the cycle after its acknowledge, so it serves the request once. An
  // acknowledge while no request of ours is pending is ignored. The bank
  // requests go to flops placed out at the banks, so a local flag stands for
  // them here.
  logic [BANKS-1:0] bank_ack_q;
  logic             bank_waiting;
  logic             ffe_ack_q;
  logic             remote_ack;
  logic [31:0]      bank_value;
  logic [31:0]      remote_value;
  logic [31:0]      remote_data;

  assign waiting = ffe_req | bank_waiting;
  assign remote_ack = (ffe_req & ffe_ack_q) | (bank_waiting & (|bank_ack_q));

  always_comb begin
    bank_value = '0;
    for (int b = 0; b < BANKS; b++) begin
      bank_value = bank_value | bank_rdata[b*32 +: 32];
    end
  end

  assign remote_value = ffe_req ? {{11{ffe_rdata[20]}}, ffe_rdata} : bank_value;

  assign ffe_write = access_write;
  assign ffe_index = access_address[6:2];
  assign ffe_wdata = access_data[20:0];
  assign bank_write = access_write;
  assign bank_word = access_address[8:3];
  assign bank_half = access_address[2];
  assign bank_wdata = access_data;

  // remote acknowledge and read data, registered as they arrive
  // The units drive zero outside their acknowledge, so the data register
  // needs no enable.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bank_ack_q <= '0;
      ffe_ack_q <= 1'b0;
    end else begin
      bank_ack_q <= bank_ack;
      ffe_ack_q <= ffe_ack;
    end
  end

  always_ff @(posedge clk) begin
    remote_data <= remote_value;
  end

  // access sequence
  logic complete;

  assign complete = local_done | remote_ack;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      decode <= 1'b0;
      local_done <= 1'b0;
      request_lost <= 1'b0;
      ffe_req <= 1'b0;
      bank_req <= '0;
      bank_waiting <= 1'b0;
      acknowledge <= 1'b0;
    end else begin
      decode <= capture;
      local_done <= decode & ~remote;
      request_lost <= ~capture & (request_lost | ~request_sync);

      if (decode) begin
        ffe_req <= ffe_page;
        bank_req <= bank_select;
        bank_waiting <= |bank_select;
      end else if (remote_ack) begin
        ffe_req <= 1'b0;
        bank_req <= '0;
        bank_waiting <= 1'b0;
      end

      if (complete) begin
        acknowledge <= request_sync & ~request_lost;
      end else if (!request_sync) begin
        acknowledge <= 1'b0;
      end
    end
  end

  // acknowledge holder
  // Not reset, so an acknowledge that the APB side takes just after a core
  // reset has begun still carries the data read before it.
  always_ff @(posedge clk) begin
    if (complete) begin
      acknowledge_data <= local_done ? register_value : remote_data;
    end
  end

endmodule
