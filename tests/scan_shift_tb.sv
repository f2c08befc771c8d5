// ==============================================================
// scan_shift_tb.sv
// Scan shift through every chain of the netlist
// ==============================================================

`timescale 1ns/1ps

module scan_shift_tb;

    localparam int  CHAINS       = 16;
    localparam int  EXTRA_BITS   = 64;
    localparam real SCAN_PERIOD  = 10.0;

    `include "gate_ports.svh"

    anchovy_wlb dut (.*);

    int unsigned length   [CHAINS];
    int          measured [CHAINS];
    int          errors   [CHAINS];
    bit          pattern  [CHAINS][$];
    int          longest;
    int          seed;

    // ==========================================================
    // Chain lengths from the chain report
    // ==========================================================

    initial begin
        longest = 0;
        for (int chain = 0; chain < CHAINS; chain++) begin
            if (!$value$plusargs($sformatf("chain_length_%0d=%%d", chain), length[chain])) begin
                $display("FAIL scan_shift: no length given for chain %0d", chain);
                $fatal(1);
            end
            longest      = (length[chain] > longest) ? length[chain] : longest;
            measured[chain] = -1;
            errors[chain]   = 0;
        end
        if (!$value$plusargs("seed=%d", seed))
            seed = 1;
    end

    // ==========================================================
    // Shift mode
    // ==========================================================

    initial begin
        test_mode = 1'b1;
        scan_en   = 1'b1;
        scan_clk  = 1'b0;
        forever #(SCAN_PERIOD / 2) scan_clk = ~scan_clk;
    end

    // ==========================================================
    // Shift and compare
    // ==========================================================

    // scan_in changes on the falling edge and scan_out is read there too,
    // after the number of rising edges that have passed. Every flop starts
    // unknown, so the first known bit at scan_out gives the chain length.
    // SDFH has only QN, so a chain of odd length returns the pattern
    // inverted.
    initial begin
        int unsigned edges;
        bit          bit_in;
        logic        expected;

        void'($urandom(seed));
        for (int chain = 0; chain < CHAINS; chain++) begin
            bit_in = $urandom_range(1);
            pattern[chain].push_back(bit_in);
            scan_in[chain] = bit_in;
        end

        for (edges = 1; edges <= longest + EXTRA_BITS; edges++) begin
            @(negedge scan_clk);
            for (int chain = 0; chain < CHAINS; chain++) begin
                if (measured[chain] < 0 && !$isunknown(scan_out[chain]))
                    measured[chain] = edges;
                if (edges >= length[chain]) begin
                    expected = pattern[chain][edges - length[chain]] ^ length[chain][0];
                    if (scan_out[chain] !== expected) begin
                        if (errors[chain] < 4)
                            $display("chain %0d: bit %0d after %0d edges is %b, expected %b",
                                     chain, edges - length[chain], edges, scan_out[chain], expected);
                        errors[chain]++;
                    end
                end
                bit_in = $urandom_range(1);
                pattern[chain].push_back(bit_in);
                scan_in[chain] = bit_in;
            end
        end

        report();
        $finish;
    end

    // ==========================================================
    // Verdict
    // ==========================================================

    task automatic report();
        int failed = 0;
        int flops  = 0;
        for (int chain = 0; chain < CHAINS; chain++) begin
            string verdict = "ok";
            flops += length[chain];
            if (measured[chain] < 0)
                verdict = "broken, scan_out never known";
            else if (measured[chain] != length[chain])
                verdict = $sformatf("length %0d, expected %0d", measured[chain], length[chain]);
            else if (errors[chain] > 0)
                verdict = $sformatf("%0d of %0d bits wrong", errors[chain], longest + EXTRA_BITS - length[chain] + 1);
            if (verdict != "ok")
                failed++;
            $display("chain %2d  %4d flops  %s  measured %4d  %s", chain, length[chain],
                     length[chain][0] ? "inverting" : "true     ", measured[chain], verdict);
        end
        if (failed) begin
            $display("FAIL scan_shift %0d of %0d chains wrong, %0d flops at %0d MHz", failed, CHAINS, flops,
                     $rtoi(1000.0 / SCAN_PERIOD));
            $fatal(1);
        end
        $display("PASS scan_shift %0d chains of %0d flops in all, length and %0d or more bits each right at %0d MHz",
                 CHAINS, flops, EXTRA_BITS + 1, $rtoi(1000.0 / SCAN_PERIOD));
    endtask

endmodule
