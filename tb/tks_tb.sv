`timescale 1ns/1ps

`include "tks_ref_pkg.sv"
`include "tks_bench_pkg.sv"

// Top-level testbench of tickseed
module tickseed_tb;
    import tks_ref_pkg::*;
    import tks_bench_pkg::*;

    // clocks
    real  period_ns = 1.176;
    logic clk = 1'b0;
    logic reg_clk = 1'b0;

    // reg_clk toggles on every clk rising edge in the same time step, so both domains
    // see the same edge and a transfer between them is a plain synchronous one
    initial begin
        void'($value$plusargs("period_ns=%f", period_ns));
        forever begin
            #(period_ns / 2.0);
            clk = ~clk;
            if (clk)
                reg_clk = ~reg_clk;
        end
    end

    // block ports
    logic         rst_n = 1'b1;
    logic         reg_rst_n = 1'b1;
    logic         hc_valid = 1'b0;
    logic         hc_ready;
    logic [255:0] hc_data = '0;
    logic         hc_last = 1'b0;
    logic [8:0]   hc_nexus = '0;
    logic [15:0]  hc_tag = '0;
    logic         hs_valid;
    logic         hs_ready = 1'b0;
    logic [127:0] hs_data;
    logic         sqa_valid;
    logic [255:0] sqa_data;
    logic         sqa_last;
    logic [4:0]   sqa_drive;
    logic         sqa_credit = 1'b0;
    logic         sqa_init;
    logic         sqb_valid;
    logic [255:0] sqb_data;
    logic         sqb_last;
    logic [4:0]   sqb_drive;
    logic         sqb_credit = 1'b0;
    logic         sqb_init;
    logic         cqa_valid = 1'b0;
    logic         cqa_ready;
    logic [127:0] cqa_data = '0;
    logic         cqb_valid = 1'b0;
    logic         cqb_ready;
    logic [127:0] cqb_data = '0;
    logic [47:0]  path_up = '0;
    logic [591:0] dm_in = '0;
    logic [591:0] dm_out;
    logic         axi_awvalid = 1'b0;
    logic         axi_awready;
    logic [12:0]  axi_awaddr = '0;
    logic [2:0]   axi_awprot = '0;
    logic         axi_wvalid = 1'b0;
    logic         axi_wready;
    logic [31:0]  axi_wdata = '0;
    logic [3:0]   axi_wstrb = '0;
    logic         axi_bvalid;
    logic         axi_bready = 1'b0;
    logic [1:0]   axi_bresp;
    logic         axi_arvalid = 1'b0;
    logic         axi_arready;
    logic [12:0]  axi_araddr = '0;
    logic [2:0]   axi_arprot = '0;
    logic         axi_rvalid;
    logic         axi_rready = 1'b0;
    logic [31:0]  axi_rdata;
    logic [1:0]   axi_rresp;
    logic [15:0]  scan_in = '0;
    logic [15:0]  scan_out;
    logic         scan_en = 1'b0;
    logic         test_mode = 1'b0;
    logic         mbist_mode = 1'b0;
    logic         mbist_start = 1'b0;
    logic         mbist_done;
    logic         mbist_fail;

    tickseed dut (
        .clk         (clk),
        .reg_clk     (reg_clk),
        .rst_n       (rst_n),
        .reg_rst_n   (reg_rst_n),
        .hc_valid    (hc_valid),
        .hc_ready    (hc_ready),
        .hc_data     (hc_data),
        .hc_last     (hc_last),
        .hc_nexus    (hc_nexus),
        .hc_tag      (hc_tag),
        .hs_valid    (hs_valid),
        .hs_ready    (hs_ready),
        .hs_data     (hs_data),
        .sqa_valid   (sqa_valid),
        .sqa_data    (sqa_data),
        .sqa_last    (sqa_last),
        .sqa_drive   (sqa_drive),
        .sqa_credit  (sqa_credit),
        .sqa_init    (sqa_init),
        .sqb_valid   (sqb_valid),
        .sqb_data    (sqb_data),
        .sqb_last    (sqb_last),
        .sqb_drive   (sqb_drive),
        .sqb_credit  (sqb_credit),
        .sqb_init    (sqb_init),
        .cqa_valid   (cqa_valid),
        .cqa_ready   (cqa_ready),
        .cqa_data    (cqa_data),
        .cqb_valid   (cqb_valid),
        .cqb_ready   (cqb_ready),
        .cqb_data    (cqb_data),
        .path_up     (path_up),
        .dm_in       (dm_in),
        .dm_out      (dm_out),
        .axi_awvalid (axi_awvalid),
        .axi_awready (axi_awready),
        .axi_awaddr  (axi_awaddr),
        .axi_awprot  (axi_awprot),
        .axi_wvalid  (axi_wvalid),
        .axi_wready  (axi_wready),
        .axi_wdata   (axi_wdata),
        .axi_wstrb   (axi_wstrb),
        .axi_bvalid  (axi_bvalid),
        .axi_bready  (axi_bready),
        .axi_bresp   (axi_bresp),
        .axi_arvalid (axi_arvalid),
        .axi_arready (axi_arready),
        .axi_araddr  (axi_araddr),
        .axi_arprot  (axi_arprot),
        .axi_rvalid  (axi_rvalid),
        .axi_rready  (axi_rready),
        .axi_rdata   (axi_rdata),
        .axi_rresp   (axi_rresp),
        .scan_in     (scan_in),
        .scan_out    (scan_out),
        .scan_en     (scan_en),
        .test_mode   (test_mode),
        .mbist_mode  (mbist_mode),
        .mbist_start (mbist_start),
        .mbist_done  (mbist_done),
        .mbist_fail  (mbist_fail)
    );

    // models
    tks_controller   ctrl [2];
    tks_host         host;
    tks_test_traffic test_traffic;
    string           test_name = "workload";
    int unsigned     seed = 1;
    int              cycle_limit = 400000;

    initial begin
        ctrl[0] = new(0);
        ctrl[1] = new(1);
        host = new();
        test_traffic = new();
    end

    // bench state seen by the sequences
    bit           judge;
    bit           judge_pending;
    bit           garbage;
    bit           test_mode_run = 1'b0;
    int           hs_mode;
    int           hs_percent = 100;
    logic [47:0]  path_value = '0;
    logic [47:0]  path_flap = '0;
    bit           check_ready [2];
    int           ready_low [2];
    int           ready_low_run [2];
    int           ready_low_longest [2];
    int           last_cq_accept [2];
    int           latency_max = -1;
    bit           latency_measure;
    int           latency_count;
    int           latency_samples [$];
    int           last_progress;
    bit           hc_watch;
    int           hc_stall_cycles;
    int           hc_stall_run;
    int           hc_stall_longest;

    // outputs of the previous edge
    bit           hs_valid_q;
    bit           hs_ready_q;
    logic [127:0] hs_data_q;
    bit           cq_ready_q [2];
    bit           cq_take_q [2];
    bit           cq_take_qq [2];
    bit           mbist_done_q;
    int           mbist_start_cycle = NEVER;
    bit           mbist_start_q;
    int           mbist_done_cycle = NEVER;
    bit           ingress_off;
    bit           mbist_start_level;

    // reset windows, in clk edges for the core and reg_clk edges for the register side
    logic         rst_n_next = 1'b1;
    real          reset_phase_ns = -1.0;
    logic         reg_rst_n_next = 1'b1;
    int           core_low_edges;
    int           core_fall = NEVER;
    int           core_rise = NEVER;
    bit           core_acted_pending;
    int           reg_low_edges;
    int           reg_edge;
    int           reg_fall = NEVER;
    int           reg_rise = NEVER;
    bit           core_in_reset;
    bit           core_started;

    // The reset acts at the 3rd edge after the pin falls and ends at the 5th after it rises. A value
    // sampled at edge k was set at edge k - 1, so the sampled window is one edge later.
    function automatic bit core_window(int edge_count);
        return core_fall != NEVER && edge_count >= core_fall + 4 && (core_rise == NEVER || edge_count <= core_rise + 5);
    endfunction

    function automatic bit reg_window(int edge_count);
        return reg_fall != NEVER && edge_count >= reg_fall + 4 && (reg_rise == NEVER || edge_count <= reg_rise + 5);
    endfunction

    // The ready registers are cleared one edge ahead of the logic, at the 2nd edge after the fall,
    // and set again at the 5th edge after the rise.
    function automatic bit core_ready_window(int edge_count);
        return core_fall != NEVER && edge_count >= core_fall + 3 && (core_rise == NEVER || edge_count <= core_rise + 5);
    endfunction

    function automatic bit reg_ready_window(int edge_count);
        return reg_fall != NEVER && edge_count >= reg_fall + 3 && (reg_rise == NEVER || edge_count <= reg_rise + 5);
    endfunction

    // AXI readies seen at a reg_clk edge come from the one before it, two clk edges back
    function automatic bit axi_core_window(int edge_count);
        return core_fall != NEVER && edge_count >= core_fall + 4 && (core_rise == NEVER || edge_count <= core_rise + 6);
    endfunction

    function automatic bit core_settled(int edge_count);
        return core_fall != NEVER && core_rise != NEVER && edge_count > core_rise + 8;
    endfunction

    // data mover history
    logic [591:0] dm_history [4];
    int           dm_match [4];
    int           dm_checked;

    function automatic logic [591:0] random_bus();
        logic [591:0] v;
        for (int w = 0; w < 19; w++)
            v[32 * w +: 32] = $urandom;
        return v;
    endfunction

    // outputs that the specification defines in every cycle
    function automatic void check_outputs();
        bit in_reset;
        bit settled;
        bit cq_ready [2];
        in_reset = core_window(cycle);
        settled = core_settled(cycle);
        cq_ready[0] = cqa_ready;
        cq_ready[1] = cqb_ready;

        // link reset
        if (sqa_init !== in_reset || sqb_init !== in_reset)
            fail($sformatf("sqa_init %b sqb_init %b, expected %b (%0d edges after the fall, %0d after the rise)",
                sqa_init, sqb_init, in_reset, cycle - core_fall, core_rise == NEVER ? -1 : int'(cycle) - core_rise));

        // everything idle inside the reset
        if (core_ready_window(cycle) && (hc_ready || cqa_ready || cqb_ready))
            fail($sformatf("ready high %0d edges after the rst_n fall, %0d after the rise: hc %b cqa %b cqb %b",
                cycle - core_fall, core_rise == NEVER ? -1 : int'(cycle) - core_rise, hc_ready, cqa_ready, cqb_ready));
        if (core_rise != NEVER && int'(cycle) == core_rise + 6 && !mbist_mode &&
            (!cqa_ready || !cqb_ready || (!hc_ready && !ingress_off)))
            fail($sformatf("readies not up at the 5th edge after the rst_n rise: hc %b cqa %b cqb %b", hc_ready, cqa_ready, cqb_ready));
        if (in_reset && (hs_valid || sqa_valid || sqb_valid || mbist_done || mbist_fail))
            fail("hs_valid, sqx_valid or an mbist output high during core reset");

        // bist mode keeps the streams idle
        if (mbist_mode && !in_reset && (hc_ready || cqa_ready || cqb_ready || hs_valid || sqa_valid || sqb_valid))
            fail("command, completion or status stream active in bist mode");

        // readies come back after the reset and fall only behind a completion
        if (settled && !mbist_mode) begin
            for (int x = 0; x < 2; x++)
                if (cq_ready_q[x] && !cq_ready[x] && !cq_take_q[x] && !cq_take_qq[x])
                    fail($sformatf("cq%s_ready fell with no completion taken", x ? "b" : "a"));
        end
        if (settled && ingress_off && hc_ready)
            fail("hc_ready high with the ingress disabled");

        // a status waits at the port until it is taken
        if (hs_valid && !in_reset) begin
            logic [15:0] tag;
            tag = model.status_owner(hs_data[111:96]);
            if (model.tag_free(tag))
                fail($sformatf("hs_valid with tag %h, which has no command in flight", tag));
            else if (!model.commands[model.tag_owner[tag]].accepted)
                fail($sformatf("hs_valid with tag %h before its command was taken", tag));
        end
        if (hs_valid_q && !hs_ready_q && !in_reset)
            if (!hs_valid || hs_data !== hs_data_q)
                fail("hs_valid fell or hs_data changed before the status was taken");

        // memory test outputs
        if (mbist_fail && !mbist_done)
            fail("mbist_fail high before mbist_done");
        if (!mbist_mode && !in_reset && mbist_done)
            fail("mbist_done high in func mode");
        if (mbist_done_q && !mbist_done && !in_reset)
            fail("mbist_done fell before a reset");
        if (mbist_mode && mbist_start_cycle != NEVER && !in_reset) begin
            int expect_done;
            expect_done = int'(cycle) >= mbist_start_cycle + MBIST_CYCLES;
            if (mbist_done !== 1'(expect_done))
                fail($sformatf("mbist_done %b %0d cycles after the start, expected %b", mbist_done, int'(cycle) - mbist_start_cycle, expect_done));
        end
    endfunction

    // core clock edge
    always @(posedge clk) begin
        bit           accepted [2];
        logic [127:0] accepted_data [2];
        int           accepted_command [2];
        bit           sampled_hc_ready;
        int           first;

        cycle++;

        // data mover: dm_out in the ending cycle must be dm_in of two cycles before it
        if (cycle > 4) begin
            for (int k = 1; k <= 3; k++)
                if (dm_out == dm_history[k])
                    dm_match[k]++;
            if (dm_out !== dm_history[2])
                fail("dm_out differs from dm_in two cycles earlier");
            dm_checked++;
        end
        for (int k = 3; k > 0; k--)
            dm_history[k] = dm_history[k - 1];
        dm_history[0] = random_bus();
        dm_in <= dm_history[0];

        // core reset sequencing; the pin itself moves in the low phase of clk
        if (core_low_edges > 0) begin
            if (core_fall == NEVER || (core_rise != NEVER && cycle > core_rise)) begin
                core_fall = cycle;
                core_rise = NEVER;
                core_acted_pending = 1;
                rst_n_next = 1'b0;
            end else if (cycle == core_fall + core_low_edges) begin
                rst_n_next = 1'b1;
                core_rise = cycle;
                core_low_edges = 0;
            end
        end
        core_in_reset = core_window(cycle);
        if (judge_pending && cycle == core_fall + 4) begin
            judge = 1;
            judge_pending = 0;
        end
        if (judge)
            check_outputs();

        // host status
        if (hs_valid && hs_ready && judge && !garbage) begin
            last_progress = cycle;
            if (latency_measure) begin
                int latency;
                latency = cycle - max2(last_cq_accept[0], last_cq_accept[1]);
                if (latency > latency_max)
                    latency_max = latency;
                latency_samples.push_back(latency);
                latency_count++;
            end
            model.status(hs_data);
        end

        // controllers
        // The controllers' links start with the first core reset. Before it acts, at the 3rd
        // edge after rst_n falls, the submission outputs come from the flops' power-up state.
        if (core_window(cycle))
            core_started = 1;
        ctrl[0].judge = judge && !garbage;
        ctrl[1].judge = judge && !garbage;
        if (!garbage && !test_mode_run && core_started) begin
            ctrl[0].tick(sqa_init, core_window(cycle + 1), sqa_valid, sqa_data, sqa_last, sqa_drive, cqa_ready,
                         accepted[0], accepted_data[0], accepted_command[0]);
            ctrl[1].tick(sqb_init, core_window(cycle + 1), sqb_valid, sqb_data, sqb_last, sqb_drive, cqb_ready,
                         accepted[1], accepted_data[1], accepted_command[1]);
        end else begin
            accepted[0] = 0;
            accepted[1] = 0;
        end

        // completions in bank order: the matcher that owns the slot's bank first
        first = (accepted[1] && accepted_data[1][105]) ? 1 : 0;
        for (int i = 0; i < 2; i++) begin
            int side;
            side = i ? 1 - first : first;
            if (accepted[side]) begin
                last_progress = cycle;
                if (judge && core_in_reset)
                    fail($sformatf("cq%s: completion taken while the core is in reset", side ? "b" : "a"));
                if (!latency_measure || cycle > last_cq_accept[side])
                    last_cq_accept[side] = cycle;
                if (judge)
                    model.cq_accept(side, accepted_data[side], accepted_command[side]);
            end
        end
        if (judge && !garbage) begin
            bit cq_ready_now [2];
            cq_ready_now[0] = cqa_ready;
            cq_ready_now[1] = cqb_ready;
            for (int x = 0; x < 2; x++) begin
                if (check_ready[x] && !cq_ready_now[x]) begin
                    ready_low[x]++;
                    ready_low_run[x]++;
                    ready_low_longest[x] = max2(ready_low_longest[x], ready_low_run[x]);
                end else begin
                    ready_low_run[x] = 0;
                end
            end
        end

        // host commands
        sampled_hc_ready = hc_ready;
        if (hc_watch && hc_valid && !hc_ready) begin
            hc_stall_cycles++;
            hc_stall_run++;
            hc_stall_longest = max2(hc_stall_longest, hc_stall_run);
        end else begin
            hc_stall_run = 0;
        end
        if (judge && core_in_reset && hc_valid && hc_ready)
            fail("hc: beat taken while the core is in reset");
        if (!garbage && !test_mode_run)
            host.tick(sampled_hc_ready);

        // the slave takes no address while the core is in reset; this edge is also a reg_clk edge
        if (judge && reg_clk && axi_core_window(cycle) && (axi_awready || axi_wready || axi_arready))
            fail($sformatf("AXI ready high %0d clk edges after the rst_n fall, %0d after the rise",
                cycle - core_fall, core_rise == NEVER ? -1 : int'(cycle) - core_rise));

        // the reset has acted: everything in flight is gone
        if (core_acted_pending && cycle == core_fall + 3) begin
            core_acted_pending = 0;
            host.abort();
            model.core_reset();
            ingress_off = 0;
            mbist_start_cycle = NEVER;
            mbist_done_cycle = NEVER;
        end

        hs_valid_q = hs_valid;
        hs_ready_q = hs_ready;
        hs_data_q = hs_data;
        cq_ready_q[0] = cqa_ready;
        cq_ready_q[1] = cqb_ready;
        cq_take_qq = cq_take_q;
        cq_take_q[0] = cqa_valid && cqa_ready;
        cq_take_q[1] = cqb_valid && cqb_ready;
        if (mbist_done && !mbist_done_q && mbist_done_cycle == NEVER)
            mbist_done_cycle = cycle;
        mbist_done_q = mbist_done;
        // the logic leaves reset at the 5th edge after the rise, where a level held through the reset starts the test
        if (mbist_mode && mbist_start && mbist_start_cycle == NEVER &&
            ((!mbist_start_q && !core_window(cycle)) || (core_rise != NEVER && int'(cycle) == core_rise + 5)))
            mbist_start_cycle = cycle;
        mbist_start_q = mbist_start;

        // next inputs
        if (garbage) begin
            hc_valid <= 1'($urandom);
            hc_data <= {8{$urandom}};
            hc_last <= 1'($urandom);
            hc_nexus <= 9'($urandom);
            hc_tag <= 16'($urandom);
            cqa_valid <= 1'($urandom);
            cqa_data <= {4{$urandom}};
            cqb_valid <= 1'($urandom);
            cqb_data <= {4{$urandom}};
            sqa_credit <= 1'($urandom);
            sqb_credit <= 1'($urandom);
            hs_ready <= 1'($urandom);
            path_up <= {$urandom, $urandom};
            mbist_start <= 1'($urandom);
        end else if (test_mode_run) begin
            test_traffic.host_tick(sampled_hc_ready);
            test_traffic.side_tick(0, sqa_init, sqa_valid, sqa_data, sqa_last);
            test_traffic.side_tick(1, sqb_init, sqb_valid, sqb_data, sqb_last);
            hc_valid <= test_traffic.valid;
            hc_data <= test_traffic.data;
            hc_last <= test_traffic.last;
            hc_nexus <= test_traffic.nexus;
            hc_tag <= test_traffic.tag;
            cqa_valid <= 1'b0;
            cqb_valid <= 1'b0;
            sqa_credit <= test_traffic.credit[0];
            sqb_credit <= test_traffic.credit[1];
            hs_ready <= 1'b1;
            path_up <= path_value;
            mbist_start <= 1'b0;
        end else begin
            hc_valid <= host.valid;
            hc_data <= host.data;
            hc_last <= host.last;
            hc_nexus <= host.nexus;
            hc_tag <= host.tag;
            cqa_valid <= ctrl[0].cq_valid;
            cqa_data <= ctrl[0].cq_data;
            cqb_valid <= ctrl[1].cq_valid;
            cqb_data <= ctrl[1].cq_data;
            sqa_credit <= ctrl[0].credit;
            sqb_credit <= ctrl[1].credit;
            case (hs_mode)
                1: hs_ready <= (int'($urandom % 100) < hs_percent);
                2: hs_ready <= 1'b0;
                default: hs_ready <= 1'b1;
            endcase
            path_up <= path_value ^ (path_flap & {48{cycle[0]}});
            mbist_start <= mbist_start_level;
        end

        // watchdog
        if (cycle > cycle_limit) begin
            fail($sformatf("watchdog: run still going after %0d cycles", cycle_limit));
            finish_run();
        end
        if (judge && model.in_flight > 0 && (cycle - last_progress) > 60000) begin
            fail("watchdog: no status and no completion for 60000 cycles");
            model.report_outstanding(10);
            finish_run();
        end
    end

    // both reset pins change half a cycle away from the clock edges
    always @(negedge clk) begin
        if (reset_phase_ns < 0.0)
            rst_n = rst_n_next;
        reg_rst_n = reg_rst_n_next;
    end

    // rst_n at a chosen time after a rising edge instead, anywhere inside the same cycle, so the
    // edges are counted as before
    always @(posedge clk) begin
        if (reset_phase_ns >= 0.0) begin
            #(reset_phase_ns);
            rst_n = rst_n_next;
        end
    end

    // register bus master
    typedef struct {
        bit          write;
        bit          read;
        logic [12:0] waddr;
        logic [31:0] wdata;
        logic [3:0]  wstrb;
        logic [12:0] raddr;
        int          aw_delay;
        int          w_delay;
        int          response_delay;
        int          id;
    } axi_request_t;

    axi_request_t axi_queue [$];
    axi_request_t axi_current;
    int           axi_issued;
    int           axi_completed;
    logic [1:0]   axi_result_bresp [int];
    logic [1:0]   axi_result_rresp [int];
    logic [31:0]  axi_result_rdata [int];
    bit           axi_result_aborted [int];
    int           axi_result_cycle [int];
    bit           axi_active;
    bit           aw_done;
    bit           w_done;
    bit           ar_done;
    bit           b_done;
    bit           r_done;
    bit           write_started;
    int           axi_wait;
    int           axi_timer;
    bit           axi_garbage;
    int           axi_start_cycle;
    bit           axi_late_reported;
    bit           axi_rvalid_q;
    bit           axi_rready_q;
    logic [31:0]  axi_rdata_q;
    logic [1:0]   axi_rresp_q;
    bit           axi_bvalid_q;
    bit           axi_bready_q;
    logic [1:0]   axi_bresp_q;

    always @(posedge reg_clk) begin
        reg_edge++;

        // register reset sequencing
        if (reg_low_edges > 0) begin
            if (reg_fall == NEVER || (reg_rise != NEVER && reg_edge > reg_rise)) begin
                reg_fall = reg_edge;
                reg_rise = NEVER;
                reg_rst_n_next = 1'b0;
            end else if (reg_edge == reg_fall + reg_low_edges) begin
                reg_rst_n_next = 1'b1;
                reg_rise = reg_edge;
                reg_low_edges = 0;
            end
        end
        if (judge && reg_ready_window(reg_edge) && (axi_awready || axi_wready || axi_arready))
            fail($sformatf("AXI ready high %0d reg_clk edges after the reg_rst_n fall, %0d after the rise",
                reg_edge - reg_fall, reg_rise == NEVER ? -1 : reg_edge - reg_rise));
        if (judge && reg_window(reg_edge) && (axi_bvalid || axi_rvalid))
            fail("AXI response valid high while the register side is in reset");

        // test mode bypasses the reset synchronizer
        if (test_mode && reg_fall != NEVER && reg_edge == reg_fall + 2 &&
            (axi_rvalid || axi_bvalid || axi_awready || axi_wready || axi_arready))
            fail("test mode: AXI response or ready high at the first reg_clk edge after reg_rst_n fell");
        if (test_mode && reg_rise != NEVER && reg_edge == reg_rise + 2 && !(axi_awready && axi_wready && axi_arready))
            fail("test mode: AXI readies not up at the first reg_clk edge after reg_rst_n rose");
        if (judge && reg_rise != NEVER && reg_edge == reg_rise + 6 && !axi_core_window(cycle - 1) && !axi_core_window(cycle) && !axi_core_window(cycle + 1) &&
            !(axi_awready && axi_wready && axi_arready))
            fail($sformatf("AXI readies not up at the 5th reg_clk edge after the reg_rst_n rise: aw %b w %b ar %b",
                axi_awready, axi_wready, axi_arready));

        if (axi_garbage) begin
            axi_awvalid <= 1'($urandom);
            axi_awaddr <= 13'($urandom);
            axi_wvalid <= 1'($urandom);
            axi_wdata <= $urandom;
            axi_arvalid <= 1'($urandom);
            axi_araddr <= 13'($urandom);
            axi_bready <= 1'($urandom);
            axi_rready <= 1'($urandom);
        end else if (!reg_rst_n) begin
            // the master shares the register reset and drops its transfer
            if (axi_active) begin
                int id;
                id = axi_current.id;
                axi_result_aborted[id] = 1;
                axi_result_cycle[id] = cycle;
                axi_completed++;
                axi_active = 0;
            end
            axi_awvalid <= 1'b0;
            axi_wvalid <= 1'b0;
            axi_arvalid <= 1'b0;
            axi_bready <= 1'b0;
            axi_rready <= 1'b0;
        end else begin
            if (judge && axi_bvalid && !(axi_active && axi_current.write && aw_done && w_done && !b_done))
                fail("AXI write response without a write");
            if (judge && axi_rvalid && !(axi_active && axi_current.read && ar_done && !r_done))
                fail("AXI read response without a read");
            if (judge && axi_rvalid_q && !axi_rready_q && (!axi_rvalid || axi_rdata !== axi_rdata_q || axi_rresp !== axi_rresp_q))
                fail("AXI read data changed before it was taken");
            if (judge && axi_bvalid_q && !axi_bready_q && (!axi_bvalid || axi_bresp !== axi_bresp_q))
                fail("AXI write response changed before it was taken");
            if (axi_active) begin
                int id;
                id = axi_current.id;
                axi_timer++;
                if (axi_awvalid && axi_awready)
                    aw_done = 1;
                if (axi_wvalid && axi_wready)
                    w_done = 1;
                if (axi_arvalid && axi_arready)
                    ar_done = 1;

                // a channel's fields are free to change once its beat is taken
                if (aw_done)
                    axi_awaddr <= 13'($urandom);
                if (w_done) begin
                    axi_wdata <= $urandom;
                    axi_wstrb <= 4'($urandom);
                end
                if (ar_done)
                    axi_araddr <= 13'($urandom);
                if (axi_current.write && aw_done && w_done && !write_started) begin
                    write_started = 1;
                    model.reg_write_start(axi_current.waddr, axi_current.wdata);
                    if (axi_current.waddr == REG_CONTROL)
                        ingress_off = 0;
                end
                if (axi_bvalid && axi_bready) begin
                    b_done = 1;
                    axi_result_bresp[id] = axi_bresp;
                    if (axi_bresp == 2'b00)
                        model.reg_write_done(axi_current.waddr, axi_current.wdata);
                    if (axi_bresp == 2'b00 && axi_current.waddr == REG_CONTROL)
                        ingress_off = !axi_current.wdata[0];
                end
                if (axi_rvalid && axi_rready) begin
                    r_done = 1;
                    axi_result_rresp[id] = axi_rresp;
                    axi_result_rdata[id] = axi_rdata;
                end
                if (judge && !axi_late_reported && axi_timer > 16 + max2(axi_current.aw_delay, axi_current.w_delay) &&
                    !(axi_bvalid || axi_rvalid || b_done || r_done) && core_fall < axi_start_cycle - 16) begin
                    fail($sformatf("AXI access to %h took over 16 reg_clk cycles", axi_current.write ? axi_current.waddr : axi_current.raddr));
                    axi_late_reported = 1;
                end

                // present address and data after their delays
                axi_awvalid <= axi_current.write && !aw_done && !(axi_awvalid && axi_awready) && axi_timer >= axi_current.aw_delay;
                axi_wvalid <= axi_current.write && !w_done && !(axi_wvalid && axi_wready) && axi_timer >= axi_current.w_delay;
                axi_arvalid <= axi_current.read && !ar_done && !(axi_arvalid && axi_arready);
                if (axi_bvalid && !b_done) axi_wait++;
                if (axi_rvalid && !r_done) axi_wait++;
                axi_bready <= !b_done && axi_bvalid && axi_wait >= axi_current.response_delay;
                axi_rready <= !r_done && axi_rvalid && axi_wait >= axi_current.response_delay;
                if (axi_bready && axi_bvalid) axi_bready <= 1'b0;
                if (axi_rready && axi_rvalid) axi_rready <= 1'b0;

                if ((!axi_current.write || b_done) && (!axi_current.read || r_done)) begin
                    axi_result_aborted[id] = 0;
                    axi_result_cycle[id] = cycle;
                    axi_completed++;
                    axi_active = 0;
                    axi_awvalid <= 1'b0;
                    axi_wvalid <= 1'b0;
                    axi_arvalid <= 1'b0;
                    axi_bready <= 1'b0;
                    axi_rready <= 1'b0;
                end
            end
            if (!axi_active && axi_queue.size() > 0) begin
                axi_current = axi_queue.pop_front();
                axi_active = 1;
                aw_done = 0;
                w_done = 0;
                ar_done = 0;
                b_done = 0;
                r_done = 0;
                write_started = 0;
                axi_wait = 0;
                axi_timer = 0;
                axi_start_cycle = cycle;
                axi_late_reported = 0;
                axi_awaddr <= axi_current.waddr;
                axi_awprot <= 3'($urandom);
                axi_wdata <= axi_current.wdata;
                axi_wstrb <= axi_current.wstrb;
                axi_araddr <= axi_current.raddr;
                axi_arprot <= 3'($urandom);
                axi_awvalid <= axi_current.write && axi_current.aw_delay == 0;
                axi_wvalid <= axi_current.write && axi_current.w_delay == 0;
                axi_arvalid <= axi_current.read;
                axi_bready <= 1'b0;
                axi_rready <= 1'b0;
            end
        end

        // responses as seen at this edge
        if (reg_window(reg_edge)) begin
            axi_rvalid_q = 0;
            axi_bvalid_q = 0;
        end else begin
            axi_rvalid_q = axi_rvalid;
            axi_rready_q = axi_rready;
            axi_rdata_q = axi_rdata;
            axi_rresp_q = axi_rresp;
            axi_bvalid_q = axi_bvalid;
            axi_bready_q = axi_bready;
            axi_bresp_q = axi_bresp;
        end
    end

    // register access tasks
    function automatic int axi_post(bit write, bit read, logic [12:0] waddr, logic [31:0] wdata,
                                    logic [12:0] raddr, int aw_delay, int w_delay, int response_delay);
        axi_request_t r;
        r.write = write;
        r.read = read;
        r.waddr = waddr;
        r.wdata = wdata;
        r.wstrb = 4'hF;
        r.raddr = raddr;
        r.aw_delay = aw_delay;
        r.w_delay = w_delay;
        r.response_delay = response_delay;
        r.id = axi_issued;
        axi_issued++;
        axi_queue.push_back(r);
        return r.id;
    endfunction

    task automatic axi_wait_for(int id);
        int start;
        start = cycle;
        while (axi_completed <= id) begin
            @(posedge clk);
            if (cycle - start > 20000) begin
                fail($sformatf("AXI access %0d got no response in 20000 cycles", id));
                finish_run();
            end
        end
    endtask

    task automatic reg_write(logic [12:0] addr, logic [31:0] data);
        int id;
        id = axi_post(1, 0, addr, data, 0, 0, 0, 0);
        axi_wait_for(id);
        if (!axi_result_aborted[id] && axi_result_bresp[id] != 2'b00)
            fail($sformatf("AXI write %h: response %0d", addr, axi_result_bresp[id]));
    endtask

    task automatic reg_read(logic [12:0] addr, output logic [31:0] data);
        int id;
        id = axi_post(0, 1, 0, 0, addr, 0, 0, 0);
        axi_wait_for(id);
        data = axi_result_rdata[id];
        if (!axi_result_aborted[id] && axi_result_rresp[id] != 2'b00)
            fail($sformatf("AXI read %h: response %0d", addr, axi_result_rresp[id]));
    endtask

    task automatic reg_expect(logic [12:0] addr, logic [31:0] expect_value, string what);
        logic [31:0] value;
        reg_read(addr, value);
        if (value !== expect_value)
            fail($sformatf("%s: register %h reads %h, expected %h", what, addr, value, expect_value));
    endtask

    // nexus table entries as programmed
    logic [31:0] nexus_lo [512];
    logic [14:0] nexus_hi [512];

    function automatic logic [14:0] nexus_fields(int drive, int alua_a, int alua_b, int pref, int valid);
        return {1'(valid), 1'(pref), 4'(alua_b), 4'(alua_a), 5'(drive)};
    endfunction

    task automatic nexus_write(int n, logic [31:0] lo, logic [14:0] hi);
        nexus_lo[n] = lo;
        nexus_hi[n] = hi;
        reg_write(REG_NEXUS + 13'(8 * n), lo);
        reg_write(REG_NEXUS + 13'(8 * n + 4), {17'b0, hi});
    endtask

    task automatic nexus_alua(int n, int alua_a, int alua_b);
        logic [14:0] hi;
        hi = nexus_hi[n];
        hi[8:5] = 4'(alua_a);
        hi[12:9] = 4'(alua_b);
        nexus_write(n, nexus_lo[n], hi);
    endtask

    // nexus n on drive n % 24, preferring A for even n
    task automatic nexus_default(int count);
        for (int n = 0; n < count; n++)
            nexus_write(n, $urandom, nexus_fields(n % 24, n % 3 == 2 ? 1 : 0, n % 5 == 4 ? 1 : 0, n % 2, 1));
    endtask

    task automatic set_config(int prescale, int timeout, int drain, int max_retry);
        reg_write(REG_PRESCALE, prescale);
        reg_write(REG_TIMEOUT, timeout);
        reg_write(REG_DRAIN, drain);
        reg_write(REG_MAX_RETRY, max_retry);
    endtask

    function automatic void set_path(logic [47:0] value);
        path_value = value;
        model.set_path(value);
    endfunction

    function automatic void path_drive(int side, int drive, bit up);
        logic [47:0] v;
        v = path_value;
        v[24 * side + drive] = up;
        set_path(v);
    endfunction

    task automatic wait_cycles(int count);
        repeat (count) @(posedge clk);
    endtask

    // all host commands answered and the controllers empty
    task automatic wait_quiet(int limit, string what);
        int start;
        start = cycle;
        while (model.outstanding() > 0 || host.busy() || (host.run && host.limit >= 0 && host.sent < host.limit) ||
               ctrl[0].queue.size() > 0 || ctrl[1].queue.size() > 0 || ctrl[0].cq_valid || ctrl[1].cq_valid) begin
            @(posedge clk);
            if (cycle - start > limit) begin
                fail($sformatf("%s: not quiet after %0d cycles, %0d commands outstanding", what, limit, model.outstanding()));
                model.report_outstanding(8);
                return;
            end
        end
        wait_cycles(40);
    endtask

    task automatic wait_received(tks_controller c, int count, int limit);
        int start;
        start = cycle;
        while (c.received < count) begin
            @(posedge clk);
            if (cycle - start > limit) begin
                fail($sformatf("controller %s received %0d commands, expected %0d", c.name, c.received, count));
                return;
            end
        end
    endtask

    task automatic check_drops(string what);
        reg_expect(REG_DROPS_A, model.drops_expected(0), {what, ": DROPS_A"});
        reg_expect(REG_DROPS_B, model.drops_expected(1), {what, ": DROPS_B"});
    endtask

    task automatic check_busy(int expect_count, string what);
        reg_expect(REG_BUSY_COUNT, expect_count, {what, ": BUSY_COUNT"});
    endtask

    // BUSY_COUNT between the slots certainly busy and those that may still drain
    task automatic check_busy_model(string what);
        logic [31:0] value;
        int          low;
        int          high;
        low = model.busy_low();
        high = model.busy_high();
        reg_read(REG_BUSY_COUNT, value);
        if (int'(value) < low || int'(value) > high) begin
            fail($sformatf("%s: BUSY_COUNT %0d, expected %0d to %0d", what, value, low, high));

            // tell a slow drain from a lost slot
            wait_cycles(model.drain_max_cycles());
            reg_read(REG_BUSY_COUNT, value);
            $display("%s: BUSY_COUNT %0d after another %0d cycles, model %0d to %0d", what, value,
                     model.drain_max_cycles(), model.busy_low(), model.busy_high());
        end
    endtask

    // resets at their minimum length unless told otherwise
    task automatic core_reset(int edges);
        @(negedge clk);
        core_low_edges = edges;
        @(posedge clk);
        while (core_low_edges > 0)
            @(posedge clk);
        wait_cycles(5);
    endtask

    task automatic reg_reset(int edges);
        @(negedge clk);
        reg_low_edges = edges;
        @(posedge reg_clk);
        while (reg_low_edges > 0)
            @(posedge reg_clk);
        repeat (5) @(posedge reg_clk);
    endtask

    // requests are made in a clk low phase before a reg_clk edge, so both start on one edge
    task automatic both_reset(int core_edges, int reg_edges);
        @(negedge clk);
        while (reg_clk)
            @(negedge clk);
        core_low_edges = core_edges;
        reg_low_edges = reg_edges;
        while (core_low_edges > 0 || reg_low_edges > 0)
            @(posedge clk);
        wait_cycles(10);
    endtask

    task automatic start_bench();
        set_path('1);
        hs_mode = 0;
        judge_pending = 1;
        both_reset(8, 8);
        last_progress = cycle;
    endtask

    // mbist_mode and test_mode change in the middle of a long rst_n pulse
    task automatic core_reset_mode(bit mode, bit test = 1'b0);
        @(negedge clk);
        core_low_edges = 16;
        wait_cycles(8);
        @(negedge clk);
        mbist_mode = mode;
        test_mode = test;
        while (core_low_edges > 0)
            @(posedge clk);
        wait_cycles(5);
    endtask

    // status of the run
    task automatic finish_run();
        if (errors == 0 && dm_checked < 10)
            fail("data mover was never checked");
        if (errors == 0) begin
            $display("run %s: %0d commands, %0d statuses, %0d reissues seen, %0d cycles", test_name,
                     model.accepted_total, model.status_total, model.reissues_seen, cycle);
            $display("BENCH PASS");
        end else begin
            $display("BENCH FAIL %s: %0d errors", test_name, errors);
        end
        $finish;
    endtask

    task automatic end_checks(string what);
        while (host.run && host.limit >= 0 && host.sent < host.limit)
            @(posedge clk);
        host.run = 0;
        wait_quiet(200000, what);
        if (model.outstanding() > 0)
            model.report_outstanding(8);
        check_drops(what);
        check_busy_model(what);
    endtask

    `include "tks_tb_tests.svh"

    initial begin
        void'($value$plusargs("test=%s", test_name));
        void'($value$plusargs("seed=%d", seed));
        trace = $test$plusargs("trace");
        void'($urandom(seed));
        $display("tickseed_tb: test %s seed %0d period %0.3f ns", test_name, seed, period_ns);
        wait_cycles(1);
        case (test_name)
            "workload":          test_workload();
            "latency":           test_latency();
            "mbist":             test_mbist(0);
            "mbist_fault":       test_mbist(1);
            "failover":          test_failover();
            "backpressure":      test_backpressure();
            "race":              test_race();
            "reset_core":        test_reset_core();
            "reset_reg":         test_reset_reg();
            "reset_both":        test_reset_both();
            "regs":              test_regs();
            "random":            test_random();
            "queue_contention":  test_queue_contention();
            "reset_in_command":  test_reset_in_command();
            "flapping_timeouts": test_flapping_timeouts();
            "one_side_rate":     test_one_side_rate();
            default:             fail($sformatf("unknown test %s", test_name));
        endcase
        finish_run();
    end

endmodule
