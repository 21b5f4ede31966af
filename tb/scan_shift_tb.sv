// Scan shift testbench

module scan_shift_tb;

    localparam int CHAINS = 16;
    localparam int PROGRESS = 256;

    logic          clk_core = 1'b0;
    logic [CHAINS-1:0] scan_in = '0;
    logic [CHAINS-1:0] scan_out;

    int     length [CHAINS];
    string  domain [CHAINS];
    bit     observed [CHAINS][$];
    int     checked [CHAINS];
    int     lost [CHAINS];
    int     margin;
    int     cycles;
    int     failed_chains;
    string  chain_file;

    // The functional inputs stay open because a flop in shift takes only SI.
    stream_engine dut (
        .clk_core     (clk_core),
        .rst_core_n   (1'b1),
        .rst_port_n   (1'b1),
        .rst_reg_n    (1'b1),
        .divider_sync (1'b0),
        .test_mode    (1'b1),
        .scan_en      (1'b1),
        .scan_in      (scan_in),
        .scan_out     (scan_out)
    );

    // bit n of the pattern shifted into a chain
    // Runs of ones and zeros come first, then alternating bits, then bits that differ between chains.
    function automatic bit pattern(int chain, int n);
        int unsigned mixed;
        if (n < 8) begin
            return 1'b1;
        end
        if (n < 16) begin
            return 1'b0;
        end
        if (n < 32) begin
            return n[0];
        end
        mixed = n * 32'h9e3779b1 ^ (chain + 1) * 32'h85ebca6b;
        mixed = mixed ^ (mixed >> 15);
        mixed = mixed * 32'h2c1b3c6d;
        mixed = mixed ^ (mixed >> 12);
        return mixed[16];
    endfunction

    // value at scan_out after a bit passes a chain of this many flops
    // Every SDFH stores the inverse of SI, so an odd chain inverts.
    function automatic bit expected(int chain, int n, int flops);
        return pattern(chain, n - flops) ^ flops[0];
    endfunction

    // find the chain length that the observed bits fit, or -1
    function automatic int measured_length(int chain);
        for (int flops = 1; flops + 32 <= cycles; flops++) begin
            bit fits = 1'b1;
            for (int n = flops; n < cycles && fits; n++) begin
                fits = observed[chain][n] == expected(chain, n, flops);
            end
            if (fits) begin
                return flops;
            end
        end
        return -1;
    endfunction

    initial begin
        int file;
        int index;
        int found;
        int longest;

        // read the chain lengths
        if (!$value$plusargs("chains=%s", chain_file)) begin
            $fatal(1, "ERROR no +chains=FILE given");
        end
        if (!$value$plusargs("margin=%d", margin)) begin
            margin = 128;
        end
        file = $fopen(chain_file, "r");
        if (file == 0) begin
            $fatal(1, "ERROR cannot open %s", chain_file);
        end
        for (int chain = 0; chain < CHAINS; chain++) begin
            found = $fscanf(file, "%d %s %d\n", index, domain[chain], length[chain]);
            if (found != 3 || index != chain || length[chain] < 1) begin
                $fatal(1, "ERROR %s: line %0d is not chain %0d with its domain and length", chain_file, chain + 1, chain);
            end
        end
        $fclose(file);
        longest = 0;
        foreach (length[chain]) begin
            longest = length[chain] > longest ? length[chain] : longest;
        end
        cycles = longest + margin;
        $display("shift: %0d chains, longest %0d flops, %0d cycles with test_mode and scan_en high", CHAINS, longest, cycles);

        // shift, sampling scan_out before each rising edge
        for (int n = 0; n < cycles; n++) begin
            for (int chain = 0; chain < CHAINS; chain++) begin
                observed[chain].push_back(scan_out[chain]);
                if (n >= length[chain]) begin
                    checked[chain]++;
                    if (scan_out[chain] !== expected(chain, n, length[chain])) begin
                        if (lost[chain] < 3) begin
                            $display("ERROR chain %0d: bit %0d of the pattern arrived as %b at cycle %0d, expected %b",
                                     chain, n - length[chain], scan_out[chain], n, expected(chain, n, length[chain]));
                        end
                        lost[chain]++;
                    end
                end
                scan_in[chain] = pattern(chain, n);
            end
            #5 clk_core = 1'b1;
            #5 clk_core = 1'b0;
            if ((n + 1) % PROGRESS == 0) begin
                $display("shift: cycle %0d of %0d", n + 1, cycles);
            end
        end

        // report each chain
        failed_chains = 0;
        for (int chain = 0; chain < CHAINS; chain++) begin
            if (lost[chain] == 0 && checked[chain] >= margin) begin
                $display("chain %2d %-8s %5d flops: %0d pattern bits out intact", chain, domain[chain], length[chain],
                         checked[chain]);
            end else begin
                found = measured_length(chain);
                $display("ERROR chain %0d %s %0d flops: %0d of %0d pattern bits lost; the bits fit %s", chain,
                         domain[chain], length[chain], lost[chain], checked[chain],
                         found > 0 ? $sformatf("a chain of %0d flops", found) : "no chain length");
                failed_chains++;
            end
        end
        if (failed_chains) begin
            $display("SCAN SHIFT FAIL: %0d of %0d chains", failed_chains, CHAINS);
            $fatal(1);
        end
        $display("SCAN SHIFT PASS: %0d chains", CHAINS);
        $finish;
    end

endmodule
