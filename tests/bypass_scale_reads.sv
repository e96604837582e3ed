// Reads of u_pool_scale's scale words (128 to 175), which a run of plain jobs alone never makes
module scale_read_monitor (
  input logic       clk,
  input logic       ce_in,
  input logic       we_in,
  input logic [7:0] addr_in
);
  always @(posedge clk)
    if (ce_in && !we_in && addr_in >= 8'd128 && addr_in < 8'd176)
      $display("MONITOR FAIL: u_pool_scale reads scale word %0d at %0t", addr_in, $time);
endmodule

bind fakeram7_256x32 scale_read_monitor u_scale_read_monitor (.clk(clk), .ce_in(ce_in), .we_in(we_in), .addr_in(addr_in));
