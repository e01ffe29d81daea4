// The guard's logic by spare site, as the ECO script binds it to the base
// revision's nets
module guard_patch (
  input  logic        clk,

  // beside the echo copy of the error register
  input  logic        echo_rst_n,
  input  logic [3:0]  echo_after_go,
  input  logic [15:4] echo_error_next,
  input  logic [11:0] echo_scaled_in,
  output logic [11:0] echo_scaled,

  // beside the feedback copy
  input  logic        feedback_rst_n,
  input  logic [3:0]  feedback_after_go,
  input  logic [15:4] feedback_error_next,
  input  logic [11:0] feedback_scaled_in,
  output logic [11:0] feedback_scaled,

  // beside the register file
  input  logic        register_rst_n,
  input  logic        register_decode,
  input  logic        register_access_write,
  input  logic [15:2] register_access_address,
  input  logic [6:0]  register_access_data,
  input  logic        register_local_done,
  input  logic        register_status_select,
  input  logic [6:0]  register_read_in,
  output logic [6:0]  register_read_out
);

  logic [5:0] threshold;
  logic [5:0] threshold_n;
  logic       enabled_n;
  logic       impulse;

  guard_register_site register_file (
    .clk(clk),
    .rst_n(register_rst_n),
    .decode(register_decode),
    .access_write(register_access_write),
    .access_address(register_access_address),
    .access_data(register_access_data),
    .local_done(register_local_done),
    .status_select(register_status_select),
    .impulse(impulse),
    .read_in(register_read_in),
    .read_out(register_read_out),
    .threshold(threshold)
  );

  guard_relay echo_error_relay (
    .threshold(threshold),
    .threshold_n(threshold_n),
    .enabled_n(enabled_n)
  );

  guard_copy_site #(
    .REPORT(1'b1)
  ) echo_error (
    .clk(clk),
    .rst_n(echo_rst_n),
    .after_go(echo_after_go),
    .error_next(echo_error_next),
    .threshold_n(threshold_n),
    .enabled_n(enabled_n),
    .scaled_in(echo_scaled_in),
    .scaled(echo_scaled),
    .impulse(impulse)
  );

  guard_copy_site feedback_error (
    .clk(clk),
    .rst_n(feedback_rst_n),
    .after_go(feedback_after_go),
    .error_next(feedback_error_next),
    .threshold_n(threshold_n),
    .enabled_n(enabled_n),
    .scaled_in(feedback_scaled_in),
    .scaled(feedback_scaled),
    .impulse()
  );

endmodule
