// Scale-path latency bench: the workload with one scale read of u_pool_scale altered by an XOR mask
`timescale 1ns/1ps

module scale_latency_tb;

    localparam int LANES = 16;
    localparam int WINDOW = 24;
    localparam logic [7:0] SCALE_FIRST = 8'd128;
    localparam logic [7:0] SCALE_LAST = 8'd175;

    peipus_se_tb bench ();

    wire        clk = bench.core_clk;
    wire        ce = bench.dut.u_pool_scale.u_macro.ce_in;
    wire        we = bench.dut.u_pool_scale.u_macro.we_in;
    wire [7:0]  address = bench.dut.u_pool_scale.u_macro.addr_in;

    logic [7:0] operands [LANES];
    for (genvar j = 0; j < LANES; j++) begin : lane
        assign operands[j] = bench.dut.u_projection_array.lane[j].u_lane.operand_q;
    end

    int edges = 0;
    int scale_reads = 0;
    int probed_read;
    logic [31:0] perturb_mask;
    int read_edge = -1;
    logic [31:0] word;

    initial begin
        if (!$value$plusargs("probe_read=%d", probed_read) || !$value$plusargs("perturb_mask=%h", perturb_mask)) begin
            $display("SCALE_LATENCY error: +probe_read and +perturb_mask are needed");
            $finish;
        end
    end

    // The SRAM takes the address at this edge, so its address register was loaded one edge before.
    always @(posedge clk) begin
        edges <= edges + 1;
        if (ce && !we && address >= SCALE_FIRST && address <= SCALE_LAST) begin
            scale_reads <= scale_reads + 1;
            if (scale_reads == probed_read) begin
                read_edge <= edges;
                $display("SCALE_READ address %0d loaded at edge %0d", address, edges - 1);
            end
        end
    end

    // Read data of the probed read, altered for one cycle
    always @(negedge clk) begin
        if (read_edge >= 0 && edges == read_edge + 1 && perturb_mask != 0) begin
            word = bench.dut.u_pool_scale.u_macro.rd_out;
            force bench.dut.u_pool_scale.u_macro.rd_out = word ^ perturb_mask;
        end else if (read_edge >= 0 && edges == read_edge + 2 && perturb_mask != 0) begin
            release bench.dut.u_pool_scale.u_macro.rd_out;
        end
        if (read_edge >= 0 && edges > read_edge && edges <= read_edge + WINDOW) begin
            for (int j = 0; j < LANES; j++) begin
                $display("OPERAND edge %0d lane %0d value %02h", edges - 1, j, operands[j]);
            end
            if (edges == read_edge + WINDOW) begin
                $display("SCALE_WINDOW complete");
            end
        end
    end

    final begin
        if (read_edge < 0) begin
            $display("SCALE_LATENCY error: not reached, the run ended after %0d scale reads", scale_reads);
        end
    end

endmodule
