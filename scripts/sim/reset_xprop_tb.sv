// Control outputs of the gate-level netlist after both resets, from an unknown start state
`timescale 1ns/1ps

module reset_xprop_tb;

    localparam real PERIOD = 1.176;
    // Both pins are held low for the specification's minimum of 8 cycles of their own clock.
    localparam int CORE_RESET_EDGES = 8;
    localparam int REGISTER_RESET_EDGES = 2 * 8;
    localparam int EDGES_BEFORE_RESET = 4;
    localparam int EDGES_AFTER_RESET = 24;
    // By the 8th clk edge after the fall both domains have passed their 3rd edge, at which
    // the reset clears every register behind the outputs below.
    localparam int FIRST_CHECKED_EDGE = 8;

    logic clk = 1'b0;
    logic reg_clk = 1'b0;
    logic rst_n = 1'b1;
    logic reg_rst_n = 1'b1;

    // control outputs
    // These are the handshake, framing, link-reset and response outputs of the ports table and
    // the MBIST flags. The data buses come from registers without reset and mean something only
    // with their valid, and scan_out is a test output, so they are counted but not checked.
    wire hc_ready;
    wire hs_valid;
    wire sqa_valid;
    wire sqa_last;
    wire sqa_init;
    wire sqb_valid;
    wire sqb_last;
    wire sqb_init;
    wire cqa_ready;
    wire cqb_ready;
    wire axi_awready;
    wire axi_wready;
    wire axi_bvalid;
    wire [1:0] axi_bresp;
    wire axi_arready;
    wire axi_rvalid;
    wire [1:0] axi_rresp;
    wire mbist_done;
    wire mbist_fail;

    // data outputs
    wire [127:0] hs_data;
    wire [255:0] sqa_data;
    wire [4:0] sqa_drive;
    wire [255:0] sqb_data;
    wire [4:0] sqb_drive;
    wire [31:0] axi_rdata;
    wire [591:0] dm_out;
    wire [15:0] scan_out;

    // Inputs stay idle: no valid, every sink ready, all paths up, data zero, functional mode.
    tickseed dut (
        .clk         (clk),
        .reg_clk     (reg_clk),
        .rst_n       (rst_n),
        .reg_rst_n   (reg_rst_n),
        .hc_valid    (1'b0),
        .hc_ready    (hc_ready),
        .hc_data     (256'd0),
        .hc_last     (1'b0),
        .hc_nexus    (9'd0),
        .hc_tag      (16'd0),
        .hs_valid    (hs_valid),
        .hs_ready    (1'b1),
        .hs_data     (hs_data),
        .sqa_valid   (sqa_valid),
        .sqa_data    (sqa_data),
        .sqa_last    (sqa_last),
        .sqa_drive   (sqa_drive),
        .sqa_credit  (1'b0),
        .sqa_init    (sqa_init),
        .sqb_valid   (sqb_valid),
        .sqb_data    (sqb_data),
        .sqb_last    (sqb_last),
        .sqb_drive   (sqb_drive),
        .sqb_credit  (1'b0),
        .sqb_init    (sqb_init),
        .cqa_valid   (1'b0),
        .cqa_ready   (cqa_ready),
        .cqa_data    (128'd0),
        .cqb_valid   (1'b0),
        .cqb_ready   (cqb_ready),
        .cqb_data    (128'd0),
        .path_up     ({48{1'b1}}),
        .dm_in       (592'd0),
        .dm_out      (dm_out),
        .axi_awvalid (1'b0),
        .axi_awready (axi_awready),
        .axi_awaddr  (13'd0),
        .axi_awprot  (3'd0),
        .axi_wvalid  (1'b0),
        .axi_wready  (axi_wready),
        .axi_wdata   (32'd0),
        .axi_wstrb   (4'd0),
        .axi_bvalid  (axi_bvalid),
        .axi_bready  (1'b1),
        .axi_bresp   (axi_bresp),
        .axi_arvalid (1'b0),
        .axi_arready (axi_arready),
        .axi_araddr  (13'd0),
        .axi_arprot  (3'd0),
        .axi_rvalid  (axi_rvalid),
        .axi_rready  (1'b1),
        .axi_rdata   (axi_rdata),
        .axi_rresp   (axi_rresp),
        .scan_in     (16'd0),
        .scan_out    (scan_out),
        .scan_en     (1'b0),
        .test_mode   (1'b0),
        .mbist_mode  (1'b0),
        .mbist_start (1'b0),
        .mbist_done  (mbist_done),
        .mbist_fail  (mbist_fail)
    );

    localparam int CONTROLS = 19;
    string names [CONTROLS];
    int unknown_edges [CONTROLS];
    int first_unknown [CONTROLS];
    logic [1:0] last_value [CONTROLS];
    int edge_count;
    int checked_edges;

    // One clk period. reg_clk toggles at every clk rising edge in the same time step, so its
    // rising edges meet every second one of clk, as at the pins.
    task automatic clock_edge;
        #(PERIOD / 2.0);
        clk = 1'b1;
        reg_clk = ~reg_clk;
        edge_count++;
        #(PERIOD / 2.0);
        clk = 1'b0;
    endtask

    task automatic check_output(input int index, input string name, input logic [1:0] value, input int width);
        names[index] = name;
        last_value[index] = value;
        if (width == 2 ? $isunknown(value) : $isunknown(value[0])) begin
            unknown_edges[index]++;
            if (first_unknown[index] < 0) begin
                first_unknown[index] = edge_count;
            end
        end
    endtask

    task automatic check_controls;
        check_output(0, "hc_ready", hc_ready, 1);
        check_output(1, "hs_valid", hs_valid, 1);
        check_output(2, "sqa_valid", sqa_valid, 1);
        check_output(3, "sqa_last", sqa_last, 1);
        check_output(4, "sqa_init", sqa_init, 1);
        check_output(5, "sqb_valid", sqb_valid, 1);
        check_output(6, "sqb_last", sqb_last, 1);
        check_output(7, "sqb_init", sqb_init, 1);
        check_output(8, "cqa_ready", cqa_ready, 1);
        check_output(9, "cqb_ready", cqb_ready, 1);
        check_output(10, "axi_awready", axi_awready, 1);
        check_output(11, "axi_wready", axi_wready, 1);
        check_output(12, "axi_bvalid", axi_bvalid, 1);
        check_output(13, "axi_bresp", axi_bresp, 2);
        check_output(14, "axi_arready", axi_arready, 1);
        check_output(15, "axi_rvalid", axi_rvalid, 1);
        check_output(16, "axi_rresp", axi_rresp, 2);
        check_output(17, "mbist_done", mbist_done, 1);
        check_output(18, "mbist_fail", mbist_fail, 1);
        checked_edges++;
    endtask

    function automatic int unknown_bits(input logic [1023:0] value, input int width);
        int count;
        count = 0;
        for (int bit_index = 0; bit_index < width; bit_index++) begin
            if ($isunknown(value[bit_index])) begin
                count++;
            end
        end
        return count;
    endfunction

    initial begin
        int failures;
        int fall_edge;
        string values;

        for (int index = 0; index < CONTROLS; index++) begin
            unknown_edges[index] = 0;
            first_unknown[index] = -1;
        end
        edge_count = 0;
        checked_edges = 0;

        // unknown start
        repeat (EDGES_BEFORE_RESET) clock_edge();

        // both resets, moved in the low phase of clk
        rst_n = 1'b0;
        reg_rst_n = 1'b0;
        fall_edge = edge_count;
        while (edge_count < fall_edge + REGISTER_RESET_EDGES + EDGES_AFTER_RESET) begin
            clock_edge();
            if (edge_count == fall_edge + CORE_RESET_EDGES) begin
                rst_n = 1'b1;
            end
            if (edge_count == fall_edge + REGISTER_RESET_EDGES) begin
                reg_rst_n = 1'b1;
            end
            if (edge_count >= fall_edge + FIRST_CHECKED_EDGE) begin
                check_controls();
            end
        end

        // results
        failures = 0;
        for (int index = 0; index < CONTROLS; index++) begin
            if (unknown_edges[index] > 0) begin
                failures++;
                $display("FAIL %s unknown at %0d of %0d edges, first at clk edge %0d after the resets fell",
                    names[index], unknown_edges[index], checked_edges, first_unknown[index] - fall_edge);
            end
        end
        values = "";
        for (int index = 0; index < CONTROLS; index++) begin
            values = {values, $sformatf(" %s=%0b", names[index], index == 13 || index == 16 ? last_value[index] : last_value[index][0])};
        end
        $display("control outputs at the end:%s", values);
        $display("unknown data output bits at the end (not checked): hs_data %0d, sqa_data %0d, sqb_data %0d, sqx_drive %0d, axi_rdata %0d, dm_out %0d, scan_out %0d",
            unknown_bits(hs_data, 128), unknown_bits(sqa_data, 256), unknown_bits(sqb_data, 256),
            unknown_bits({sqb_drive, sqa_drive}, 10), unknown_bits(axi_rdata, 32), unknown_bits(dm_out, 592),
            unknown_bits(scan_out, 16));
        if (failures == 0 && checked_edges > 0) begin
            $display("PASS reset xprop: %0d control outputs known at every clk edge from %0d to %0d after the resets fell (rst_n low for %0d clk edges, reg_rst_n for %0d reg_clk edges)",
                CONTROLS, FIRST_CHECKED_EDGE, edge_count - fall_edge, CORE_RESET_EDGES, REGISTER_RESET_EDGES / 2);
        end else begin
            $display("FAIL reset xprop: %0d of %0d control outputs unknown", failures, CONTROLS);
        end
        $finish;
    end

endmodule
