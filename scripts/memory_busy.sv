// Busy cycles of each SRAM port, bound to the macro models and printed at the end of the run

module memory_busy_monitor #(
  parameter string PIN = "clk"
) (
  input logic       core_clk,
  input logic       pin_clk,
  input logic       enable,
  input logic       write,
  input logic [7:0] address
);

  int edges = 0;
  int busy = 0;
  int reads = 0;
  int writes = 0;
  int pin_edges = 0;
  int lowest_read = -1;
  int highest_read = -1;
  int busy_through [$];
  int first;
  int last;
  int window_busy;
  int window_cycles;

  // The enable is sampled with the ports, before the edge's updates, as the testbench samples
  // them, so edge N here is the testbench's cycle N.
  always @(posedge core_clk) begin
    edges++;
    if (enable === 1'b1) begin
      busy++;
      if (write) begin
        writes++;
      end else begin
        reads++;
        if (lowest_read < 0 || int'(address) < lowest_read)
          lowest_read = address;
        if (int'(address) > highest_read)
          highest_read = address;
      end
    end
    busy_through.push_back(busy);
  end

  // Edges at the macro's own clock pin, behind the wrapper's gate
  always @(posedge pin_clk)
    pin_edges++;

  // Window of the testbench's throughput figures, from the edge that takes the first STRIP
  // header beat to the edge that takes the last result beat, both counted. Tests without
  // the figure leave it at zero.
  final begin
    first = peipus_se_tb.strip_cycle;
    last = peipus_se_tb.result_cycle;
    window_busy = 0;
    window_cycles = 0;
    if (first > 0 && last >= first && last <= edges) begin
      window_busy = busy_through[last - 1] - (first > 1 ? busy_through[first - 2] : 0);
      window_cycles = last - first + 1;
    end

    if (edges != peipus_se_tb.cycle)
      $display("MEMORY BUSY FAIL %m counted %0d edges, the testbench %0d cycles", edges, peipus_se_tb.cycle);
    $display("MEMORY BUSY %m %s %0d %0d %0d %0d %0d %0d %0d %0d %0d",
             PIN, window_busy, window_cycles, busy, edges, pin_edges, reads, writes, lowest_read, highest_read);
  end

endmodule

bind fakeram_256x128 memory_busy_monitor u_memory_busy (
  .core_clk (peipus_se_tb.core_clk),
  .pin_clk  (clk),
  .enable   (ce_in),
  .write    (we_in),
  .address  (addr_in)
);

bind fakeram7_256x32 memory_busy_monitor u_memory_busy (
  .core_clk (peipus_se_tb.core_clk),
  .pin_clk  (clk),
  .enable   (ce_in),
  .write    (we_in),
  .address  (addr_in)
);

bind fakeregfile_128x64 memory_busy_monitor #(.PIN("rclk")) u_read_busy (
  .core_clk (peipus_se_tb.core_clk),
  .pin_clk  (rclk),
  .enable   (ren_in),
  .write    (1'b0),
  .address  ({1'b0, raddr_in})
);

bind fakeregfile_128x64 memory_busy_monitor #(.PIN("wclk")) u_write_busy (
  .core_clk (peipus_se_tb.core_clk),
  .pin_clk  (wclk),
  .enable   (wen_in),
  .write    (1'b1),
  .address  ({1'b0, waddr_in})
);
