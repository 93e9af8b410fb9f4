// March C- from the test ports, on RTL or on a gate-level netlist (NETLIST defined)
`timescale 1ns/1ps

module bist_tb;

    localparam real PERIOD = 1.176;
    localparam int MACROS = 22;
    // Tickseed-MPF interface, BIST and scan: done at the 5,124th edge, counting the edge that
    // samples the start as the first. The requirement allows 20,000 cycles.
    localparam int DONE_EDGE = 5124;
    localparam int CYCLE_LIMIT = 20000;
    // 10 operations on each of 256 rows for each of the two backgrounds, half of them writes
    localparam int MACRO_READS = 2560;
    localparam int MACRO_WRITES = 2560;
    localparam int RESET_EDGES = 8;
    localparam int ABORT_EDGE = 2000;
    localparam int IDLE_EDGES = 200;
    localparam logic [12:0] REG_MBIST = 13'h020;
    localparam logic [12:0] REG_MBIST_MAP = 13'h024;

    logic clk = 1'b0;
    logic reg_clk = 1'b0;
    logic rst_n = 1'b0;
    logic reg_rst_n = 1'b0;
    logic mbist_mode = 1'b0;
    logic mbist_start = 1'b0;
    wire mbist_done;
    wire mbist_fail;

    logic axi_arvalid = 1'b0;
    logic [12:0] axi_araddr = 13'd0;
    logic axi_rready = 1'b0;
    wire axi_arready;
    wire axi_rvalid;
    wire [31:0] axi_rdata;
    wire [1:0] axi_rresp;

    // Functional inputs stay idle. The bench checks only the test and register ports.
    tickseed dut (
        .clk         (clk),
        .reg_clk     (reg_clk),
        .rst_n       (rst_n),
        .reg_rst_n   (reg_rst_n),
        .hc_valid    (1'b0),
        .hc_ready    (),
        .hc_data     (256'd0),
        .hc_last     (1'b0),
        .hc_nexus    (9'd0),
        .hc_tag      (16'd0),
        .hs_valid    (),
        .hs_ready    (1'b1),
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
        .path_up     ({48{1'b1}}),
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
        .axi_bready  (1'b1),
        .axi_bresp   (),
        .axi_arvalid (axi_arvalid),
        .axi_arready (axi_arready),
        .axi_araddr  (axi_araddr),
        .axi_arprot  (3'd0),
        .axi_rvalid  (axi_rvalid),
        .axi_rready  (axi_rready),
        .axi_rdata   (axi_rdata),
        .axi_rresp   (axi_rresp),
        .scan_in     (16'd0),
        .scan_out    (),
        .scan_en     (1'b0),
        .test_mode   (1'b0),
        .mbist_mode  (mbist_mode),
        .mbist_start (mbist_start),
        .mbist_done  (mbist_done),
        .mbist_fail  (mbist_fail)
    );

    // clocks
    // reg_clk rises with every second clk edge, as the clock generator outside the block makes it.
    always begin
        #(PERIOD / 2.0) clk = 1'b1;
        reg_clk = ~reg_clk;
        #(PERIOD / 2.0) clk = 1'b0;
    end

    // edge count and the start edge
    // Inputs change at the falling edge, so the value seen at a rising edge is the one set
    // half a period before it.
    int edge_count = 0;
    int start_edge = -1;
    int done_edge = -1;
    bit start_seen = 1'b0;
    bit early_fail = 1'b0;
    always @(posedge clk) begin
        edge_count <= edge_count + 1;
        start_seen <= mbist_start;
        if (rst_n && mbist_start && !start_seen && start_edge < 0) begin
            start_edge <= edge_count + 1;
        end
    end

    always @(negedge clk) begin
        if (mbist_done && done_edge < 0) begin
            done_edge = edge_count;
        end
        if (mbist_fail && !mbist_done) begin
            early_fail = 1'b1;
        end
    end

    // operations seen at each macro's pins
    wire [MACROS-1:0] macro_clk;
    wire [MACROS-1:0] macro_ce;
    wire [MACROS-1:0] macro_we;
    // MBIST_MAP order: data bank x 4 + lane, metadata banks, nexus halves. The netlist keeps
    // the RTL instance paths as escaped names.
`define HOOK(index, macro) \
    assign macro_clk[index] = macro .clk; \
    assign macro_ce[index] = macro .ce_in; \
    assign macro_we[index] = macro .we_in;
`ifdef NETLIST
    `HOOK( 0, dut.\u_data.g_bank[0].g_lane[0].u_ram.u_macro )
    `HOOK( 1, dut.\u_data.g_bank[0].g_lane[1].u_ram.u_macro )
    `HOOK( 2, dut.\u_data.g_bank[0].g_lane[2].u_ram.u_macro )
    `HOOK( 3, dut.\u_data.g_bank[0].g_lane[3].u_ram.u_macro )
    `HOOK( 4, dut.\u_data.g_bank[1].g_lane[0].u_ram.u_macro )
    `HOOK( 5, dut.\u_data.g_bank[1].g_lane[1].u_ram.u_macro )
    `HOOK( 6, dut.\u_data.g_bank[1].g_lane[2].u_ram.u_macro )
    `HOOK( 7, dut.\u_data.g_bank[1].g_lane[3].u_ram.u_macro )
    `HOOK( 8, dut.\u_data.g_bank[2].g_lane[0].u_ram.u_macro )
    `HOOK( 9, dut.\u_data.g_bank[2].g_lane[1].u_ram.u_macro )
    `HOOK(10, dut.\u_data.g_bank[2].g_lane[2].u_ram.u_macro )
    `HOOK(11, dut.\u_data.g_bank[2].g_lane[3].u_ram.u_macro )
    `HOOK(12, dut.\u_data.g_bank[3].g_lane[0].u_ram.u_macro )
    `HOOK(13, dut.\u_data.g_bank[3].g_lane[1].u_ram.u_macro )
    `HOOK(14, dut.\u_data.g_bank[3].g_lane[2].u_ram.u_macro )
    `HOOK(15, dut.\u_data.g_bank[3].g_lane[3].u_ram.u_macro )
    `HOOK(16, dut.\u_meta.g_bank[0].u_ram.u_macro )
    `HOOK(17, dut.\u_meta.g_bank[1].u_ram.u_macro )
    `HOOK(18, dut.\u_meta.g_bank[2].u_ram.u_macro )
    `HOOK(19, dut.\u_meta.g_bank[3].u_ram.u_macro )
    `HOOK(20, dut.\u_nexus.g_half[0].u_ram.u_macro )
    `HOOK(21, dut.\u_nexus.g_half[1].u_ram.u_macro )
`else
    `HOOK( 0, dut.u_data.g_bank[0].g_lane[0].u_ram.u_macro)
    `HOOK( 1, dut.u_data.g_bank[0].g_lane[1].u_ram.u_macro)
    `HOOK( 2, dut.u_data.g_bank[0].g_lane[2].u_ram.u_macro)
    `HOOK( 3, dut.u_data.g_bank[0].g_lane[3].u_ram.u_macro)
    `HOOK( 4, dut.u_data.g_bank[1].g_lane[0].u_ram.u_macro)
    `HOOK( 5, dut.u_data.g_bank[1].g_lane[1].u_ram.u_macro)
    `HOOK( 6, dut.u_data.g_bank[1].g_lane[2].u_ram.u_macro)
    `HOOK( 7, dut.u_data.g_bank[1].g_lane[3].u_ram.u_macro)
    `HOOK( 8, dut.u_data.g_bank[2].g_lane[0].u_ram.u_macro)
    `HOOK( 9, dut.u_data.g_bank[2].g_lane[1].u_ram.u_macro)
    `HOOK(10, dut.u_data.g_bank[2].g_lane[2].u_ram.u_macro)
    `HOOK(11, dut.u_data.g_bank[2].g_lane[3].u_ram.u_macro)
    `HOOK(12, dut.u_data.g_bank[3].g_lane[0].u_ram.u_macro)
    `HOOK(13, dut.u_data.g_bank[3].g_lane[1].u_ram.u_macro)
    `HOOK(14, dut.u_data.g_bank[3].g_lane[2].u_ram.u_macro)
    `HOOK(15, dut.u_data.g_bank[3].g_lane[3].u_ram.u_macro)
    `HOOK(16, dut.u_meta.g_bank[0].u_ram.u_macro)
    `HOOK(17, dut.u_meta.g_bank[1].u_ram.u_macro)
    `HOOK(18, dut.u_meta.g_bank[2].u_ram.u_macro)
    `HOOK(19, dut.u_meta.g_bank[3].u_ram.u_macro)
    `HOOK(20, dut.u_nexus.g_half[0].u_ram.u_macro)
    `HOOK(21, dut.u_nexus.g_half[1].u_ram.u_macro)
`endif

    int reads [MACROS];
    int writes [MACROS];
    bit counting = 1'b0;
    for (genvar m = 0; m < MACROS; m++) begin : g_count
        always @(posedge macro_clk[m]) begin
            if (counting && macro_ce[m] === 1'b1) begin
                if (macro_we[m] === 1'b1) begin
                    writes[m] = writes[m] + 1;
                end else begin
                    reads[m] = reads[m] + 1;
                end
            end
        end
    end

    int failures = 0;

    function automatic void error(input string text);
        $display("FAIL %s", text);
        failures++;
    endfunction

    task automatic wait_edges(input int count);
        repeat (count) @(negedge clk);
    endtask

    // Register read on reg_clk. Inputs change and outputs are sampled in the middle of a
    // reg_clk cycle, and a handshake seen there completes at the next rising edge.
    task automatic register_read(input logic [12:0] address, output logic [31:0] data, output logic [1:0] response);
        int waited;
        @(negedge reg_clk);
        axi_araddr = address;
        axi_arvalid = 1'b1;
        waited = 0;
        while (axi_arready !== 1'b1 && waited < 32) begin
            @(negedge reg_clk);
            waited++;
        end
        @(negedge reg_clk);
        axi_arvalid = 1'b0;
        axi_rready = 1'b1;
        while (axi_rvalid !== 1'b1 && waited < 32) begin
            @(negedge reg_clk);
            waited++;
        end
        data = axi_rdata;
        response = axi_rresp;
        @(negedge reg_clk);
        axi_rready = 1'b0;
        if (waited >= 32) begin
            error($sformatf("no read response from 0x%03x", address));
            data = 'x;
        end
    endtask

    task automatic expect_register(input logic [12:0] address, input logic [31:0] value, input string what);
        logic [31:0] data;
        logic [1:0] response;
        register_read(address, data, response);
        if (data !== value || response !== 2'b00) begin
            error($sformatf("%s: register 0x%03x reads 0x%08x (response %0d), expected 0x%08x",
                what, address, data, response, value));
        end
    endtask

    task automatic clear_counts();
        for (int m = 0; m < MACROS; m++) begin
            reads[m] = 0;
            writes[m] = 0;
        end
    endtask

    // Both resets are held for their minimum, with mbist_mode changed only while rst_n is low.
    task automatic reset_into(input logic mode, input logic start_level);
        @(negedge clk);
        rst_n = 1'b0;
        reg_rst_n = 1'b0;
        wait_edges(1);
        mbist_mode = mode;
        mbist_start = start_level;
        wait_edges(2 * RESET_EDGES);
        start_edge = -1;
        done_edge = -1;
        early_fail = 1'b0;
        clear_counts();
        counting = start_level;
        rst_n = 1'b1;
        reg_rst_n = 1'b1;
        if (start_level) begin
            start_edge = edge_count + 5;
        end
    endtask

    function automatic int operations();
        int total;
        total = 0;
        for (int m = 0; m < MACROS; m++) begin
            total += reads[m] + writes[m];
        end
        return total;
    endfunction

    function automatic string macro_name(input int index);
        if (index < 16) begin
            return $sformatf("u_data.g_bank[%0d].g_lane[%0d]", index / 4, index % 4);
        end else if (index < 20) begin
            return $sformatf("u_meta.g_bank[%0d]", index - 16);
        end
        return $sformatf("u_nexus.g_half[%0d]", index - 20);
    endfunction

    // MBIST_MAP bit of a fault such as bank[3].g_lane[3]:77, meta.g_bank[2]:44 or g_half[1]:60,
    // the short forms that the macro models find in their instance paths
    function automatic int map_bit(input string item);
        int bank;
        int lane;
        int half;
        int stuck;
        if ($sscanf(item, "bank[%d].g_lane[%d]:%d", bank, lane, stuck) == 3) begin
            return bank * 4 + lane;
        end
        if ($sscanf(item, "meta.g_bank[%d]:%d", bank, stuck) == 2) begin
            return 16 + bank;
        end
        if ($sscanf(item, "g_half[%d]:%d", half, stuck) == 2) begin
            return 20 + half;
        end
        return -1;
    endfunction

    function automatic logic [31:0] fault_map(input string list);
        logic [31:0] map;
        int first;
        int position;
        map = '0;
        first = 0;
        for (position = 0; position <= list.len(); position++) begin
            if (position == list.len() || list[position] == ",") begin
                if (map_bit(list.substr(first, position - 1)) < 0) begin
                    error($sformatf("fault %s names no macro", list.substr(first, position - 1)));
                end else begin
                    map[map_bit(list.substr(first, position - 1))] = 1'b1;
                end
                first = position + 1;
            end
        end
        return map;
    endfunction

    // One March C- run from its start edge, with the flags and registers at done
    task automatic march(input string name, input logic [31:0] expected_map, input bit held_start);
        int limit;
        int cycles;
        logic [31:0] map;
        logic [1:0] response;

        // The start is a pulse of two cycles, or the level held through the reset release,
        // whose first edge is then the 5th after rst_n rises.
        if (!held_start) begin
            wait_edges(10);
            expect_register(REG_MBIST, 32'd0, {name, ", before the start"});
            expect_register(REG_MBIST_MAP, 32'd0, {name, ", before the start"});
            clear_counts();
            counting = 1'b1;
            mbist_start = 1'b1;
            wait_edges(2);
            mbist_start = 1'b0;
        end else begin
            wait_edges(100);
            expect_register(REG_MBIST_MAP, 32'd0, {name, ", before done"});
        end

        limit = CYCLE_LIMIT;
        while (done_edge < 0 && limit > 0) begin
            wait_edges(1);
            limit--;
        end
        counting = 1'b0;
        if (start_edge < 0) begin
            error({name, ": no start edge seen"});
            return;
        end
        if (done_edge < 0) begin
            error($sformatf("%s: mbist_done not reached in %0d cycles", name, CYCLE_LIMIT));
            return;
        end
        cycles = done_edge - start_edge + 1;
        $display("%s: mbist_done at edge %0d of the run (target %0d, limit %0d)", name, cycles, DONE_EDGE, CYCLE_LIMIT);
        if (cycles != DONE_EDGE || cycles >= CYCLE_LIMIT) begin
            error($sformatf("%s: mbist_done at edge %0d, expected %0d", name, cycles, DONE_EDGE));
        end
        if (early_fail) begin
            error({name, ": mbist_fail high before mbist_done"});
        end

        // flags and registers
        wait_edges(20);
        if (mbist_done !== 1'b1) begin
            error({name, ": mbist_done fell before the reset"});
        end
        if (mbist_fail !== (expected_map != 0)) begin
            error($sformatf("%s: mbist_fail %b, expected %b", name, mbist_fail, expected_map != 0));
        end
        expect_register(REG_MBIST, {30'd0, expected_map != 0, 1'b1}, name);
        register_read(REG_MBIST_MAP, map, response);
        $display("%s: mbist_fail %b, MBIST_MAP 0x%06x, expected 0x%06x", name, mbist_fail, map, expected_map);
        if (map !== expected_map || response !== 2'b00) begin
            error($sformatf("%s: MBIST_MAP 0x%06x (response %0d), expected 0x%06x", name, map, response, expected_map));
        end

        // Every macro must have seen the whole test at its own pins.
        for (int m = 0; m < MACROS; m++) begin
            $display("%s: macro %2d %-34s %4d reads %4d writes, fail %b", name, m, macro_name(m), reads[m], writes[m], map[m]);
            if (reads[m] != MACRO_READS || writes[m] != MACRO_WRITES) begin
                error($sformatf("%s: macro %0d saw %0d reads and %0d writes, expected %0d and %0d",
                    name, m, reads[m], writes[m], MACRO_READS, MACRO_WRITES));
            end
        end
    endtask

    initial begin
        string run;
        string list;
        logic [31:0] expected_map;
        int fall_edge;

        if (!$value$plusargs("run=%s", run)) begin
            run = "pass";
        end
        expected_map = '0;
        if ($value$plusargs("mbist_fault=%s", list)) begin
            expected_map = fault_map(list);
        end

        // The first reset needs both clocks running, so it starts after a few edges.
        wait_edges(4);
        reset_into(1'b1, run == "fault");

        if (run == "pass") begin
            march("pass", expected_map, 1'b0);

            // One run per reset: a second start after done is ignored.
            clear_counts();
            counting = 1'b1;
            mbist_start = 1'b1;
            wait_edges(2);
            mbist_start = 1'b0;
            wait_edges(IDLE_EDGES);
            counting = 1'b0;
            if (operations() != 0 || mbist_done !== 1'b1) begin
                error($sformatf("pass: a second start gave %0d operations, mbist_done %b", operations(), mbist_done));
            end else begin
                $display("pass: a second start before the reset gave no operation");
            end

        end else if (run == "fault") begin
            if (expected_map == 0) begin
                error("fault: no +mbist_fault list");
            end
            march("fault", expected_map, 1'b1);

        end else if (run == "abort") begin
            // rst_n in the middle of a run, with mbist_mode kept at 1
            wait_edges(10);
            clear_counts();
            counting = 1'b1;
            mbist_start = 1'b1;
            wait_edges(2);
            mbist_start = 1'b0;
            wait_edges(ABORT_EDGE);
            rst_n = 1'b0;
            fall_edge = edge_count - start_edge + 1;

            // The reset reaches the controller at the 3rd edge, so operations count from the 4th.
            wait_edges(3);
            clear_counts();
            wait_edges(RESET_EDGES - 3);
            rst_n = 1'b1;
            wait_edges(IDLE_EDGES);
            counting = 1'b0;
            $display("abort: rst_n fell after edge %0d of the run, low for %0d cycles, then %0d cycles without a start",
                fall_edge, RESET_EDGES, IDLE_EDGES);
            if (operations() != 0) begin
                error($sformatf("abort: %0d operations from the 4th edge of the reset on", operations()));
            end
            if (done_edge >= 0 || mbist_fail !== 1'b0) begin
                error($sformatf("abort: mbist_done %b, mbist_fail %b after the reset", mbist_done, mbist_fail));
            end else begin
                $display("abort: no operation from the 4th edge after the fall, mbist_done and mbist_fail stay 0");
            end
            expect_register(REG_MBIST, 32'd0, "abort, after the reset");
            start_edge = -1;
            march("abort, new start", expected_map, 1'b0);

        end else begin
            error({"unknown run ", run});
        end

        // back to func mode
        reset_into(1'b0, 1'b0);
        wait_edges(8);
        if (mbist_done !== 1'b0 || mbist_fail !== 1'b0) begin
            error($sformatf("func mode after the reset: mbist_done %b, mbist_fail %b", mbist_done, mbist_fail));
        end
        expect_register(REG_MBIST, 32'd0, "func mode after the reset");

        if (failures == 0) begin
            $display("PASS bist %s", run);
        end else begin
            $display("FAIL bist %s: %0d errors", run, failures);
        end
        $finish;
    end

    // watchdog
    initial begin
        #(PERIOD * 40000);
        $display("FAIL bist: watchdog after 40000 cycles");
        $finish;
    end

endmodule
