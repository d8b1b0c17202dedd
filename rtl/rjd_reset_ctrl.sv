// Core reset hold. The core reset follows the synchronized reset down at once and rises from a
// register RESET_HOLD cycles after it, which flushes every write, commit and credit in flight.
// The banks and all core units of the top take their reset from this one signal.
module rjd_reset_ctrl #(
  parameter int RESET_HOLD = 16
) (
  input  logic clk,
  input  logic sync_rst_n,
  output logic core_rst_n
);

  localparam int COUNT_WIDTH = $clog2(RESET_HOLD + 1);

  logic [COUNT_WIDTH-1:0] hold_count;
  logic                   released;

  always_ff @(posedge clk) begin
    if (!sync_rst_n) begin
      hold_count <= '0;
      released <= 1'b0;
    end else if (!released) begin
      hold_count <= hold_count + 1'b1;
      released <= hold_count == COUNT_WIDTH'(RESET_HOLD - 1);
    end
  end

  // The synchronizer output is gated in as well, so core_rst_n falls at once and the port
  // readies and valids are low from the first edge that sees rst_n low.
  assign core_rst_n = released & sync_rst_n;

endmodule
