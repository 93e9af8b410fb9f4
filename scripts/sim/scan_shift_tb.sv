// Scan shift through every chain of the gate-level netlist
`timescale 1ns/1ps

module scan_shift_tb;

    localparam int CHAINS = 16;
    localparam int MAX_SHIFTS = 4096;
    localparam real PERIOD = 10.0;

    logic shift_clock = 1'b0;
    logic [CHAINS-1:0] scan_in = '0;
    wire [CHAINS-1:0] scan_out;

    // The tester drives one shift clock onto both clock pins.
    tickseed dut (
        .clk         (shift_clock),
        .reg_clk     (shift_clock),
        .rst_n       (1'b1),
        .reg_rst_n   (1'b1),
        .hc_valid    (1'b0),
        .hc_ready    (),
        .hc_data     (256'd0),
        .hc_last     (1'b0),
        .hc_nexus    (9'd0),
        .hc_tag      (16'd0),
        .hs_valid    (),
        .hs_ready    (1'b0),
        .hs_data     (),
        .sqa_valid   (),
        .sqa_data    (),
        .sqa_last    (),
        .sqa_drive   (),
        .sqa_credit  (1'b0),
        .sqa_init    (),
        .sqb_valid   (),
        .sqb_data    (),
        .sqb_last    (),
        .sqb_drive   (),
        .sqb_credit  (1'b0),
        .sqb_init    (),
        .cqa_valid   (1'b0),
        .cqa_ready   (),
        .cqa_data    (128'd0),
        .cqb_valid   (1'b0),
        .cqb_ready   (),
        .cqb_data    (128'd0),
        .path_up     (48'd0),
        .dm_in       (592'd0),
        .dm_out      (),
        .axi_awvalid (1'b0),
        .axi_awready (),
        .axi_awaddr  (13'd0),
        .axi_awprot  (3'd0),
        .axi_wvalid  (1'b0),
        .axi_wready  (),
        .axi_wdata   (32'd0),
        .axi_wstrb   (4'd0),
        .axi_bvalid  (),
        .axi_bready  (1'b0),
        .axi_bresp   (),
        .axi_arvalid (1'b0),
        .axi_arready (),
        .axi_araddr  (13'd0),
        .axi_arprot  (3'd0),
        .axi_rvalid  (),
        .axi_rready  (1'b0),
        .axi_rdata   (),
        .axi_rresp   (),
        .scan_in     (scan_in),
        .scan_out    (scan_out),
        .scan_en     (1'b1),
        .test_mode   (1'b1),
        .mbist_mode  (1'b0),
        .mbist_start (1'b0),
        .mbist_done  (),
        .mbist_fail  ()
    );

    logic [31:0] lengths [0:CHAINS-1];
    logic [CHAINS-1:0] pattern [0:MAX_SHIFTS-1];
    logic [CHAINS-1:0] observed [0:MAX_SHIFTS-1];
    int length [CHAINS];
    int longest;
    int shifts;
    int checked [CHAINS];
    int mismatches [CHAINS];
    int unknowns [CHAINS];
    int first_bad [CHAINS];
    int failures;

    // Bit c of a chain's output is compared with the bit that went in N - 1 shifts earlier,
    // complemented when the chain has an odd number of flops.
    function automatic logic expected_out(int chain, int cycle, int stages);
        return pattern[cycle - stages + 1][chain] ^ stages[0];
    endfunction

    // The chain length that the output matches, searched when a chain fails
    // same is declared outside the loop, because vvp 13 crashes on the return otherwise.
    function automatic int apparent_length(int chain);
        bit same;
        for (int stages = 1; stages <= shifts - 64; stages++) begin
            same = 1'b1;
            for (int cycle = stages - 1; cycle < shifts && same; cycle++) begin
                if (observed[cycle][chain] !== expected_out(chain, cycle, stages)) begin
                    same = 1'b0;
                end
            end
            if (same) begin
                return stages;
            end
        end
        return -1;
    endfunction

    initial begin
        string lengths_file;
        int apparent;
        logic [31:0] state;

        // chain lengths
        for (int chain = 0; chain < CHAINS; chain++) begin
            lengths[chain] = 'x;
        end
        if (!$value$plusargs("lengths=%s", lengths_file)) begin
            $display("FAIL no +lengths file");
            $finish;
        end
        $readmemh(lengths_file, lengths);
        longest = 0;
        for (int chain = 0; chain < CHAINS; chain++) begin
            if ($isunknown(lengths[chain]) || lengths[chain] == 0) begin
                $display("FAIL no length for chain %0d", chain);
                $finish;
            end
            length[chain] = lengths[chain];
            if (length[chain] > longest) begin
                longest = length[chain];
            end
        end
        shifts = 2 * longest + 16;
        if (shifts > MAX_SHIFTS) begin
            $display("FAIL %0d shifts needed, the bench holds %0d", shifts, MAX_SHIFTS);
            $finish;
        end

        // Every chain gets its own pseudo-random sequence, so a short between two chains
        // shows as a mismatch too.
        for (int chain = 0; chain < CHAINS; chain++) begin
            state = 32'h9e3779b9 * (chain + 1);
            for (int cycle = 0; cycle < shifts; cycle++) begin
                state = state ^ (state << 13);
                state = state ^ (state >> 17);
                state = state ^ (state << 5);
                pattern[cycle][chain] = state[16];
            end
        end

        for (int chain = 0; chain < CHAINS; chain++) begin
            checked[chain] = 0;
            mismatches[chain] = 0;
            unknowns[chain] = 0;
            first_bad[chain] = -1;
        end

        // shift
        // Each cycle has its rising edge at 0, the output sampled and the next bit applied at
        // a quarter period, and the falling edge at half a period.
        scan_in = pattern[0];
        #(PERIOD / 2.0);
        for (int cycle = 0; cycle < shifts; cycle++) begin
            shift_clock = 1'b1;
            #(PERIOD / 4.0);
            observed[cycle] = scan_out;
            for (int chain = 0; chain < CHAINS; chain++) begin
                if (cycle >= length[chain] - 1) begin
                    checked[chain]++;
                    if ($isunknown(scan_out[chain])) begin
                        unknowns[chain]++;
                    end
                    if (scan_out[chain] !== expected_out(chain, cycle, length[chain])) begin
                        mismatches[chain]++;
                        if (first_bad[chain] < 0) begin
                            first_bad[chain] = cycle;
                        end
                    end
                end
            end
            if (cycle + 1 < shifts) begin
                scan_in = pattern[cycle + 1];
            end
            #(PERIOD / 4.0);
            shift_clock = 1'b0;
            #(PERIOD / 2.0);
        end

        // results
        failures = 0;
        for (int chain = 0; chain < CHAINS; chain++) begin
            if (mismatches[chain] == 0 && checked[chain] > longest) begin
                $display("chain %2d: %4d flops, %4d bits checked, pass", chain, length[chain], checked[chain]);
            end else begin
                failures++;
                apparent = apparent_length(chain);
                $display("chain %2d: %4d flops, %4d bits checked, FAIL %0d wrong (%0d unknown), first at shift %0d",
                    chain, length[chain], checked[chain], mismatches[chain], unknowns[chain], first_bad[chain] + 1);
                if (apparent > 0) begin
                    $display("chain %2d: the output follows a chain of %0d flops", chain, apparent);
                end else begin
                    $display("chain %2d: the output follows no chain length", chain);
                end
            end
        end
        if (failures == 0) begin
            $display("PASS scan shift: %0d chains, %0d shifts at %0.0f ns", CHAINS, shifts, PERIOD);
        end else begin
            $display("FAIL scan shift: %0d of %0d chains", failures, CHAINS);
        end
        $finish;
    end

endmodule
