// Scan capture through the bypass of every macro in the gate-level netlist
`timescale 1ns/1ps

module scan_capture_tb;

    localparam int CHAINS = 16;
    localparam int MACROS = 22;
    localparam int CAPTURES = 4;
    localparam int MAX_SHIFTS = 1024;
    localparam int MAX_OBSERVED = 4096;
    localparam int ZERO = 31;
    localparam real PERIOD = 10.0;

    // Tester settings: test_mode 1, mbist_mode 0, both resets released (in test mode they
    // reach the logic straight from the pins), one clock on both clock pins, scan_en 1 for
    // the shift and 0 for the capture cycle. Functional inputs are held at 0.
    logic test_clock = 1'b0;
    logic scan_en = 1'b1;
    logic [CHAINS-1:0] scan_in = '0;
    wire [CHAINS-1:0] scan_out;

    tickseed dut (
        .clk         (test_clock),
        .reg_clk     (test_clock),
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
        .scan_en     (scan_en),
        .test_mode   (1'b1),
        .mbist_mode  (1'b0),
        .mbist_start (1'b0),
        .mbist_done  (),
        .mbist_fail  ()
    );

    // macro pins
    // Index order is that of MBIST_MAP. The 64-bit macros use the low half of the data.
    logic [MACROS-1:0] pin_ce;
    logic [MACROS-1:0] pin_we;
    logic [7:0] pin_addr [MACROS];
    logic [127:0] pin_wdata [MACROS];
    int width [MACROS];
`define PINS(index, macro) \
    assign pin_ce[index] = macro .ce_in; \
    assign pin_we[index] = macro .we_in; \
    assign pin_addr[index] = macro .addr_in; \
    assign pin_wdata[index] = macro .wd_in;
    `PINS( 0, dut.\u_data.g_bank[0].g_lane[0].u_ram.u_macro )
    `PINS( 1, dut.\u_data.g_bank[0].g_lane[1].u_ram.u_macro )
    `PINS( 2, dut.\u_data.g_bank[0].g_lane[2].u_ram.u_macro )
    `PINS( 3, dut.\u_data.g_bank[0].g_lane[3].u_ram.u_macro )
    `PINS( 4, dut.\u_data.g_bank[1].g_lane[0].u_ram.u_macro )
    `PINS( 5, dut.\u_data.g_bank[1].g_lane[1].u_ram.u_macro )
    `PINS( 6, dut.\u_data.g_bank[1].g_lane[2].u_ram.u_macro )
    `PINS( 7, dut.\u_data.g_bank[1].g_lane[3].u_ram.u_macro )
    `PINS( 8, dut.\u_data.g_bank[2].g_lane[0].u_ram.u_macro )
    `PINS( 9, dut.\u_data.g_bank[2].g_lane[1].u_ram.u_macro )
    `PINS(10, dut.\u_data.g_bank[2].g_lane[2].u_ram.u_macro )
    `PINS(11, dut.\u_data.g_bank[2].g_lane[3].u_ram.u_macro )
    `PINS(12, dut.\u_data.g_bank[3].g_lane[0].u_ram.u_macro )
    `PINS(13, dut.\u_data.g_bank[3].g_lane[1].u_ram.u_macro )
    `PINS(14, dut.\u_data.g_bank[3].g_lane[2].u_ram.u_macro )
    `PINS(15, dut.\u_data.g_bank[3].g_lane[3].u_ram.u_macro )
    `PINS(16, dut.\u_meta.g_bank[0].u_ram.u_macro )
    `PINS(17, dut.\u_meta.g_bank[1].u_ram.u_macro )
    `PINS(18, dut.\u_meta.g_bank[2].u_ram.u_macro )
    `PINS(19, dut.\u_meta.g_bank[3].u_ram.u_macro )
    `PINS(20, dut.\u_nexus.g_half[0].u_ram.u_macro )
    `PINS(21, dut.\u_nexus.g_half[1].u_ram.u_macro )

    function automatic string macro_name(input int index);
        if (index < 16) begin
            return $sformatf("u_data.g_bank[%0d].g_lane[%0d]", index / 4, index % 4);
        end else if (index < 20) begin
            return $sformatf("u_meta.g_bank[%0d]", index - 16);
        end
        return $sformatf("u_nexus.g_half[%0d]", index - 20);
    endfunction

    // Tickseed-MPF specification, Test: in test mode the collar returns
    // r_wdata ^ {replicated r_addr} ^ {r_we ^ r_ce} as the macro's read data.
    function automatic logic [127:0] bypass(input int index);
        logic [127:0] word;
        word = pin_wdata[index] ^ {16{pin_addr[index]}} ^ {128{pin_we[index] ^ pin_ce[index]}};
        if (width[index] == 64) begin
            word[127:64] = '0;
        end
        return word;
    endfunction

    logic [31:0] lengths [0:CHAINS-1];
    logic [CHAINS-1:0] loads [0:CAPTURES*MAX_SHIFTS-1];
    logic [31:0] observe [0:MAX_OBSERVED-1];
    logic [127:0] predicted [CAPTURES][MACROS];
    logic [CHAINS-1:0] unloaded [CAPTURES][MAX_SHIFTS];
    bit captured [CAPTURES][MACROS];
    int length [CHAINS];
    int shifts;
    int observed_count;
    int failures;

    // One shift: scan_out is sampled and the next bit applied a quarter period before the
    // rising edge, with the clock low.
    task automatic shift_cycle(input int load, input int index, input int unload);
        #(PERIOD / 4.0);
        if (unload >= 0) begin
            unloaded[unload][index] = scan_out;
        end
        scan_in = (load >= 0) ? loads[load * shifts + index] : '0;
        #(PERIOD / 4.0) test_clock = 1'b1;
        #(PERIOD / 2.0) test_clock = 1'b0;
    endtask

    // The macro pins are sampled just before the capture edge, after scan_en has fallen.
    task automatic capture_cycle(input int capture);
        #(PERIOD / 4.0) scan_en = 1'b0;
        #(PERIOD / 8.0);
        for (int m = 0; m < MACROS; m++) begin
            predicted[capture][m] = bypass(m);
        end
        #(PERIOD / 8.0) test_clock = 1'b1;
        #(PERIOD / 2.0) test_clock = 1'b0;
        scan_en = 1'b1;
    endtask

    initial begin
        string file;
        int capture;
        int chain;
        int position;
        int macro;
        int index;
        int out_shift;
        logic got;
        logic want;
        int checked [MACROS];
        int wrong [MACROS];
        int unknown [MACROS];
        int distinct_failures;
        int zero_checked;
        int zero_wrong;
        int first;
        int last;
        int macros_checked;
        int bits_checked;
        logic [CHAINS-1:0] last_load;
        logic [31:0] count_word [0:0];
        logic [31:0] count_value;
        logic [31:0] last_entry;

        for (int m = 0; m < MACROS; m++) begin
            width[m] = (m < 16) ? 128 : 64;
            checked[m] = 0;
            wrong[m] = 0;
            unknown[m] = 0;
        end
        for (int c = 0; c < CHAINS; c++) begin
            lengths[c] = 'x;
        end
        for (int i = 0; i < MAX_OBSERVED; i++) begin
            observe[i] = 'x;
        end

        // plan from scan_capture_plan.py
        if (!$value$plusargs("lengths=%s", file)) begin
            $display("FAIL no +lengths file");
            $finish;
        end
        $readmemh(file, lengths);
        shifts = 0;
        for (int c = 0; c < CHAINS; c++) begin
            if ($isunknown(lengths[c]) || lengths[c] == 0) begin
                $display("FAIL no length for chain %0d", c);
                $finish;
            end
            length[c] = lengths[c];
            if (length[c] > shifts) begin
                shifts = length[c];
            end
        end
        if (shifts > MAX_SHIFTS) begin
            $display("FAIL chains of %0d flops, the bench holds %0d", shifts, MAX_SHIFTS);
            $finish;
        end
        if (!$value$plusargs("load=%s", file)) begin
            $display("FAIL no +load file");
            $finish;
        end
        $readmemh(file, loads, 0, CAPTURES * shifts - 1);
        // The word is copied first, because vvp 13 reads the element as unknown inside $isunknown.
        last_load = loads[CAPTURES * shifts - 1];
        if ($isunknown(last_load)) begin
            $display("FAIL %s holds fewer than %0d loads of %0d shifts", file, CAPTURES, shifts);
            $finish;
        end
        if (!$value$plusargs("observe_count=%s", file)) begin
            $display("FAIL no +observe_count file");
            $finish;
        end
        $readmemh(file, count_word);
        count_value = count_word[0];
        observed_count = count_value;
        if ($isunknown(count_value) || observed_count == 0 || observed_count > MAX_OBSERVED) begin
            $display("FAIL %s gives no count of observed bits", file);
            $finish;
        end
        if (!$value$plusargs("observe=%s", file)) begin
            $display("FAIL no +observe file");
            $finish;
        end
        $readmemh(file, observe, 0, observed_count - 1);
        last_entry = observe[observed_count - 1];
        if ($isunknown(last_entry)) begin
            $display("FAIL %s holds fewer than %0d observed bits", file, observed_count);
            $finish;
        end

        // captures of this run
        if (!$value$plusargs("first=%d", first)) begin
            first = 0;
        end
        if (!$value$plusargs("last=%d", last)) begin
            last = CAPTURES - 1;
        end
        if (first < 0 || last >= CAPTURES || first > last) begin
            $display("FAIL captures %0d to %0d out of range", first, last);
            $finish;
        end

        // Load, capture, and unload while the next load goes in
        #(PERIOD / 2.0);
        for (int i = 0; i < shifts; i++) begin
            shift_cycle(first, i, -1);
        end
        for (capture = first; capture <= last; capture++) begin
            capture_cycle(capture);
            for (int i = 0; i < shifts; i++) begin
                shift_cycle(capture < last ? capture + 1 : -1, i, capture);
            end
        end

        // Compare every observed bit with the bypass of its macro. After a capture the flop at
        // position p of a chain of N reaches scan_out after N - p shifts, inverted at each
        // stage and once more at QN.
        zero_checked = 0;
        zero_wrong = 0;
        failures = 0;
        for (int i = 0; i < observed_count; i++) begin
            capture = observe[i][31:28];
            chain = observe[i][27:24];
            position = observe[i][23:12];
            macro = observe[i][11:7];
            index = observe[i][6:0];
            out_shift = length[chain] - position;
            got = unloaded[capture][out_shift][chain] ^ 1'b1 ^ out_shift[0];
            if (capture < first || capture > last) begin
                // another run's capture
            end else if (macro == ZERO) begin
                zero_checked++;
                if (got !== 1'b0) begin
                    zero_wrong++;
                    if (zero_wrong <= 4) begin
                        $display("capture %0d: chain %0d position %0d should hold 0, holds %b", capture, chain, position, got);
                    end
                end
            end else begin
                want = predicted[capture][macro][index];
                checked[macro]++;
                captured[capture][macro] = 1'b1;
                // An unknown bit is wrong even where both sides are unknown.
                if ($isunknown(want) || $isunknown(got)) begin
                    unknown[macro]++;
                end
                if (got !== want || $isunknown(got)) begin
                    wrong[macro]++;
                    if (wrong[macro] <= 4) begin
                        $display("capture %0d: %s bit %0d at chain %0d position %0d is %b, the bypass gives %b",
                            capture, macro_name(macro), index, chain, position, got, want);
                    end
                end
            end
        end

        // A wrong route from another macro is seen only if that macro's word differs, so every
        // captured macro must see inputs that no other macro of its width sees.
        distinct_failures = 0;
        for (capture = first; capture <= last; capture++) begin
            for (int m = 0; m < MACROS; m++) begin
                for (int other = 0; other < MACROS; other++) begin
                    if (captured[capture][m] && other != m && width[other] == width[m]
                            && predicted[capture][other] === predicted[capture][m]) begin
                        distinct_failures++;
                        $display("capture %0d: %s and %s have the same bypass word", capture, macro_name(m), macro_name(other));
                    end
                end
            end
        end

        // results
        // A macro that these captures do not reach is left out, and scan_capture.sh requires
        // every macro in the results of all runs together.
        macros_checked = 0;
        bits_checked = 0;
        for (int m = 0; m < MACROS; m++) begin
            if (checked[m] > 0 && wrong[m] == 0) begin
                $display("%-30s %4d bits checked, pass", macro_name(m), checked[m]);
            end else if (checked[m] > 0) begin
                failures++;
                $display("%-30s %4d bits checked, FAIL %0d wrong (%0d unknown)", macro_name(m), checked[m], wrong[m], unknown[m]);
            end
            macros_checked += checked[m] > 0;
            bits_checked += checked[m];
        end
        $display("bits that must be 0: %0d checked, %0d wrong", zero_checked, zero_wrong);
        if (zero_wrong > 0) begin
            failures++;
        end
        if (distinct_failures > 0) begin
            failures++;
            $display("FAIL %0d captured macros share their bypass word with another macro", distinct_failures);
        end
        if (failures == 0) begin
            $display("PASS scan capture: captures %0d to %0d, %0d macros, %0d bits through the bypass, %0d shifts at %0.0f ns",
                first, last, macros_checked, bits_checked, (last - first + 2) * shifts, PERIOD);
        end else begin
            $display("FAIL scan capture: %0d failures, see above", failures);
        end
        $finish;
    end

endmodule
