// Scan flush of the routed netlist: a random stream goes into every chain and must come out
// of it delayed by the chain's length, inverted when the length is odd, because SDFH has QN only.

module scan_flush_tb;

    localparam int CHAINS = 8;
    localparam int EXTRA_BITS = 256;

    logic         core_clk = 1'b0;
    logic         core_rst_n = 1'b1;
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

    // Shift clock, 100 MHz
    always #5 core_clk = ~core_clk;

    int lengths [CHAINS];
    bit sent [CHAINS][$];
    int checked [CHAINS];
    int errors [CHAINS];
    int longest;
    int shifts;

    initial begin
        longest = 0;
        for (int chain = 0; chain < CHAINS; chain++) begin
            if (!$value$plusargs($sformatf("length%0d=%%d", chain), lengths[chain]) || lengths[chain] < 1) begin
                $display("FAIL scan_flush: no length given for chain %0d", chain);
                $finish;
            end
            longest = lengths[chain] > longest ? lengths[chain] : longest;
        end

        // First bit in place ahead of the first edge
        for (int chain = 0; chain < CHAINS; chain++) begin
            sent[chain].push_back(1'($urandom));
            scan_in[chain] = sent[chain][0];
        end

        // After edge n the last stage of a chain of length L holds bit n - L
        for (shifts = 1; shifts <= longest + EXTRA_BITS; shifts++) begin
            @(posedge core_clk);
            @(negedge core_clk);
            for (int chain = 0; chain < CHAINS; chain++) begin
                if (shifts >= lengths[chain]) begin
                    checked[chain]++;
                    if (scan_out[chain] !== (sent[chain][shifts - lengths[chain]] ^ 1'(lengths[chain] % 2))) begin
                        if (errors[chain] < 3) begin
                            $display("chain %0d: bit %0d came out as %b after %0d shifts", chain,
                                     shifts - lengths[chain], scan_out[chain], shifts);
                        end
                        errors[chain]++;
                    end
                end
                sent[chain].push_back(1'($urandom));
                scan_in[chain] = sent[chain][shifts];
            end
        end

        begin
            int failed = 0;
            int flops = 0;
            for (int chain = 0; chain < CHAINS; chain++) begin
                $display("chain %0d: %0d flops, %0d bits compared, %0d wrong", chain, lengths[chain],
                         checked[chain], errors[chain]);
                flops += lengths[chain];
                if (errors[chain] != 0 || checked[chain] < EXTRA_BITS) failed++;
            end
            $display("%s scan_flush: %0d of %0d chains wrong, %0d flops, %0d shifts",
                     failed == 0 ? "PASS" : "FAIL", failed, CHAINS, flops, longest + EXTRA_BITS);
        end
        $finish;
    end

endmodule
