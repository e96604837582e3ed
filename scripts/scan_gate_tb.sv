// Scan-enable test of the clock gates: with scan_en at 1 every gate's output follows core_clk
`timescale 1ns/1ps

module scan_gate_tb;

    localparam int RESET_CYCLES = 4;
    localparam int IDLE_CYCLES = 64;
    localparam int SHUT_CYCLES = 8;

    logic         core_clk = 1'b0;
    logic         core_rst_n = 1'b0;
    logic [127:0] s_axis_tdata = '0;
    logic         s_axis_tvalid = 1'b0;
    logic         s_axis_tlast = 1'b0;
    logic         s_axis_tready;
    logic [127:0] m_axis_tdata;
    logic         m_axis_tvalid;
    logic         m_axis_tlast;
    logic         m_axis_tready = 1'b0;
    logic         done;
    logic         irq;
    logic         irq_clear = 1'b0;
    logic         scan_en = 1'b1;
    logic [7:0]   scan_in = '0;
    logic [7:0]   scan_out;

    peipus_se dut (.*);

    // Clock
    real period_ns = 0.893;
    real quarter_ns;

    initial begin
        void'($value$plusargs("period_ns=%f", period_ns));
        quarter_ns = period_ns / 4.0;
        forever begin
            #(period_ns / 2.0) core_clk = 1'b1;
            #(period_ns / 2.0) core_clk = 1'b0;
        end
    end

    // Tallies of the followers bound into the gate cells
    int gates = 0;
    int faults = 0;
    int shut = 0;
    bit following = 1'b1;
    bit idle_shut = 1'b0;

    // Reset and idle with scan_en at 1, then scan_en at 0 in the same idle state. The last part
    // only counts the gates that idle leaves shut, because for a gate that stays open the test
    // above says nothing about its test enable.
    initial begin
        repeat (RESET_CYCLES) @(posedge core_clk);
        core_rst_n = 1'b1;
        repeat (IDLE_CYCLES) @(posedge core_clk);

        @(negedge core_clk);
        following = 1'b0;
        scan_en = 1'b0;
        @(posedge core_clk);
        idle_shut = 1'b1;
        repeat (SHUT_CYCLES) @(posedge core_clk);
        idle_shut = 1'b0;
        @(negedge core_clk);

        $display("%0d clock gates checked over %0d cycles with scan_en at 1, %0d of them shut in idle with scan_en at 0",
            gates, RESET_CYCLES + IDLE_CYCLES, shut);
        if (gates == 0) begin
            $display("SCAN GATE FAIL: no clock gate cell in the design");
            $fatal(1, "scan-enable gate test failed");
        end
        if (faults > 0) begin
            $display("SCAN GATE FAIL: %0d samples of gated clocks differ from core_clk", faults);
            $fatal(1, "scan-enable gate test failed");
        end
        $display("SCAN GATE PASS");
        $finish;
    end

endmodule

// Follower bound into every clock gate cell. It samples the gated clock a quarter period after
// each edge of core_clk, because at the edge itself the cell's zero-delay update may not have
// happened yet.
module scan_gate_follower (
    input logic gated_clk
);

    string gate;
    bit    reported = 1'b0;
    bit    opened = 1'b0;

    initial begin
        gate = $sformatf("%m");
        for (int i = gate.len() - 1; i > 0; i--) begin
            if (gate[i] == ".") begin
                gate = gate.substr(0, i - 1);
                break;
            end
        end
        scan_gate_tb.gates++;
        $display("gate %s", gate);
    end

    always @(scan_gate_tb.core_clk) begin
        #(scan_gate_tb.quarter_ns);
        if (scan_gate_tb.following && gated_clk !== scan_gate_tb.core_clk) begin
            scan_gate_tb.faults++;
            if (!reported) begin
                $display("SCAN GATE FAIL %s: gated clock %b while core_clk is %b at %0.3f ns with scan_en at 1",
                    gate, gated_clk, scan_gate_tb.core_clk, $realtime);
                reported = 1'b1;
            end
        end
        if (scan_gate_tb.idle_shut && gated_clk) begin
            opened = 1'b1;
        end
    end

    always @(negedge scan_gate_tb.idle_shut) begin
        if (opened) begin
            $display("note: %s stays open in idle with scan_en at 0", gate);
        end else begin
            scan_gate_tb.shut++;
        end
    end

endmodule
