// Runs of the tickseed testbench, included in tickseed_tb

    typedef int serial_list_t [$];

    function automatic serial_list_t send(int n, int count);
        serial_list_t list;
        for (int i = 0; i < count; i++) begin
            host_command c;
            c = host.push(n);
            list.push_back(c.serial);
        end
        return list;
    endfunction

    function automatic void set_policy(int side, serial_list_t list, int policy);
        foreach (list[i])
            ctrl[side].policy[list[i]] = policy;
    endfunction

    task automatic wait_done(serial_list_t list, int limit, string what);
        int start;
        bit all;
        start = cycle;
        do begin
            all = 1;
            foreach (list[i])
                if (!model.commands[list[i]].done && !model.commands[list[i]].lost)
                    all = 0;
            if (!all)
                @(posedge clk);
            if (cycle - start > limit) begin
                fail($sformatf("%s: commands still without status after %0d cycles", what, limit));
                model.report_outstanding(6);
                return;
            end
        end while (!all);
    endtask

    task automatic wait_all_received(serial_list_t list, int side, int limit, string what);
        int start;
        bit all;
        start = cycle;
        do begin
            all = 1;
            foreach (list[i])
                if (model.commands[list[i]].copies_side[side] == 0)
                    all = 0;
            if (!all)
                @(posedge clk);
            if (cycle - start > limit) begin
                fail($sformatf("%s: commands not sent on side %0d after %0d cycles", what, side, limit));
                return;
            end
        end while (!all);
    endtask

    // status and copies of every command in a list
    function automatic void expect_outcome(serial_list_t list, int copies_a, int copies_b, int error_sc, string what);
        foreach (list[i]) begin
            host_command c;
            c = model.commands[list[i]];
            if (!c.done)
                fail($sformatf("%s: command %0d has no status", what, c.serial));
            else if (error_sc < 0 && c.error_status)
                fail($sformatf("%s: command %0d ended with error %h, a completion was expected", what, c.serial, c.error_sc));
            else if (error_sc >= 0 && (!c.error_status || c.error_sc != 8'(error_sc)))
                fail($sformatf("%s: command %0d expected error %h, got %s", what, c.serial, error_sc,
                    c.error_status ? $sformatf("error %h", c.error_sc) : "a completion"));
            if (copies_a >= 0 && c.copies_side[0] != copies_a)
                fail($sformatf("%s: command %0d had %0d copies on A, expected %0d", what, c.serial, c.copies_side[0], copies_a));
            if (copies_b >= 0 && c.copies_side[1] != copies_b)
                fail($sformatf("%s: command %0d had %0d copies on B, expected %0d", what, c.serial, c.copies_side[1], copies_b));
        end
    endfunction

    function automatic bit none_done(serial_list_t list);
        foreach (list[i])
            if (model.commands[list[i]].done)
                return 0;
        return 1;
    endfunction

    task automatic traffic_defaults();
        for (int side = 0; side < 2; side++) begin
            ctrl[side].cpl_delay_min = 20;
            ctrl[side].cpl_delay_max = 120;
            ctrl[side].credit_delay_min = 1;
            ctrl[side].credit_delay_max = 4;
            ctrl[side].percent_duplicate = 0;
            ctrl[side].percent_lost = 0;
            ctrl[side].percent_late = 0;
            ctrl[side].percent_valid_gap = 0;
            ctrl[side].credit_stall = 0;
            ctrl[side].late_drives = 0;
        end
        host.nexus_pool.delete();
        for (int n = 0; n < 32; n++)
            host.nexus_pool.push_back(n);
        host.percent_idle = 0;
        host.percent_beat_gap = 0;
        hs_mode = 0;
    endtask

    // A burst in descending slot order meets the ascending scan of the sequencer at most twice,
    // and each operation holds its slot's interlock for five cycles. More than that means the
    // matchers got in each other's way.
    task automatic burst_start();
        for (int x = 0; x < 2; x++) begin
            ready_low[x] = 0;
            ready_low_run[x] = 0;
            ready_low_longest[x] = 0;
            check_ready[x] = 1;
        end
    endtask

    // status_bound is the number of completions that must wait because the host takes only one
    // status per cycle, beyond the status path's room.
    task automatic burst_end(string what, int status_bound);
        for (int x = 0; x < 2; x++) begin
            check_ready[x] = 0;
            if (ready_low[x] > 10 + status_bound || ready_low_longest[x] > 5 + status_bound)
                fail($sformatf("%s: cq%s_ready low in %0d cycles, longest %0d, allowed %0d",
                    what, x ? "b" : "a", ready_low[x], ready_low_longest[x], 10 + status_bound));
        end
    endtask

    task automatic print_figure(string name, real value);
        $display("FIGURE %s %0.3f", name, value);
    endtask

    // sustained mixed traffic with a failover in the middle
    task automatic test_workload();
        int   total;
        int   first;
        real  rate;
        start_bench();
        nexus_default(32);
        set_config(3, 2000, 300, 3);
        traffic_defaults();
        ctrl[0].percent_duplicate = 2;
        ctrl[1].percent_duplicate = 2;
        total = 4000;
        host.limit = total;
        host.run = 1;

        // path A of drive 2 is lost during traffic and comes back (R11); its copies are kept late
        // from a little before, so that the loss finds some in flight
        while (host.sent < 1300)
            @(posedge clk);
        ctrl[0].late_drives = 1 << 2;
        while (host.sent < 1500)
            @(posedge clk);
        path_drive(0, 2, 0);
        while (host.sent < 2600)
            @(posedge clk);
        path_drive(0, 2, 1);
        ctrl[0].late_drives = 0;
        while (host.sent < total)
            @(posedge clk);

        first = host.t_accept[0];
        rate = real'(host.t_accept[total - 1] - first) / real'(total - 1);
        print_figure("cycles_per_command", rate);
        if (rate > 2.0)
            fail($sformatf("sustained rate %0.3f cycles per command, limit 2.0", rate));
        if (model.reissues_seen == 0)
            fail("the path loss during traffic gave no reissue");
        end_checks("workload");
    endtask

    // uncontended completion to status, and the data mover
    task automatic test_latency();
        serial_list_t list;
        start_bench();
        nexus_default(4);
        traffic_defaults();
        for (int i = 0; i < 12; i++) begin
            list = send(i % 2, 1);
            set_policy(i % 2, list, POLICY_HOLD);
            wait_all_received(list, i % 2, 2000, "latency");
            wait_cycles(60);
            latency_measure = 1;
            ctrl[i % 2].release_command(list[0]);
            wait_done(list, 200, "latency");
            latency_measure = 0;
            wait_cycles(20);
        end
        if (latency_count != 12)
            fail($sformatf("latency: %0d statuses measured, expected 12", latency_count));

        // A sample can meet a sequencer operation on its slot, so the figure is the smallest one.
        begin
            int fastest;
            int at_fastest;
            fastest = 1000;
            at_fastest = 0;
            foreach (latency_samples[i])
                fastest = (latency_samples[i] < fastest) ? latency_samples[i] : fastest;
            foreach (latency_samples[i])
                if (latency_samples[i] == fastest)
                    at_fastest++;
            print_figure("completion_latency_cycles", real'(fastest));
            if (fastest != 5)
                fail($sformatf("uncontended completion to status took %0d cycles, 5 specified (limit 6)", fastest));
            if (at_fastest < 6)
                fail($sformatf("latency: only %0d of 12 samples at %0d cycles", at_fastest, fastest));
            if (latency_max > fastest + 5)
                fail($sformatf("completion to status took %0d cycles, more than one interlock wait", latency_max));
        end
        begin
            int found;
            found = -1;
            for (int k = 1; k <= 3; k++)
                if (dm_match[k] == dm_checked)
                    found = k;
            if (found < 0)
                fail("data mover latency is not constant");
            else
                $display("FIGURE dm_latency_cycles %0d", found);
        end
        end_checks("latency");
    endtask

    // MBIST map bit of a fault name such as u_meta.g_bank[2]
    function automatic int fault_bit(string name);
        int bank;
        int lane;
        int half;
        if ($sscanf(name, "u_data.g_bank[%d].g_lane[%d]", bank, lane) == 2)
            return bank * 4 + lane;
        if ($sscanf(name, "u_meta.g_bank[%d]", bank) == 1)
            return 16 + bank;
        if ($sscanf(name, "u_nexus.g_half[%d]", half) == 1)
            return 20 + half;
        return -1;
    endfunction

    // MBIST_MAP of a fault list such as u_meta.g_bank[2]:44,u_data.g_bank[3].g_lane[3]:77, or -1
    function automatic longint fault_map(string list);
        longint map;
        int     start;
        map = 0;
        start = 0;
        for (int i = 0; i <= list.len(); i++) begin
            if (i == list.len() || list[i] == ",") begin
                string item;
                int    map_bit;
                item = list.substr(start, i - 1);
                for (int k = 0; k < item.len(); k++)
                    if (item[k] == ":") begin
                        item = item.substr(0, k - 1);
                        break;
                    end
                map_bit = fault_bit(item);
                if (map_bit < 0)
                    return -1;
                map[map_bit] = 1'b1;
                start = i + 1;
            end
        end
        return map;
    endfunction

    // March C- on every macro, with or without injected faults
    task automatic test_mbist(bit with_fault);
        string       fault_list;
        longint      expect_map;
        int          start;
        int          took;
        logic [31:0] value;
        int          id;

        expect_map = -1;
        if (with_fault) begin
            if (!$value$plusargs("mbist_fault=%s", fault_list))
                fail("mbist_fault: no +mbist_fault=NAME[:BIT],... given");
            expect_map = fault_map(fault_list);
            if (expect_map < 0)
                fail($sformatf("mbist_fault: no MBIST_MAP bit for a macro of %s", fault_list));
        end
        start_bench();
        reg_expect(REG_MBIST, 0, "mbist before the test");

        // bist mode is entered only while rst_n is low; the fault run holds mbist_start high through
        // the reset release, which must start the test as well
        if (with_fault)
            mbist_start_level = 1;
        core_reset_mode(1);
        wait_cycles(10);
        reg_expect(REG_ID, ID_VALUE, "mbist: ID");
        id = axi_post(0, 1, 0, 0, REG_NEXUS + 13'h8, 0, 0, 0);
        axi_wait_for(id);
        if (axi_result_rresp[id] != 2'b10)
            fail($sformatf("nexus read in bist mode: response %0d, expected SLVERR", axi_result_rresp[id]));
        id = axi_post(1, 0, REG_NEXUS + 13'hC, 32'h4000, 0, 0, 0, 0);
        axi_wait_for(id);
        if (axi_result_bresp[id] != 2'b10)
            fail($sformatf("nexus write in bist mode: response %0d, expected SLVERR", axi_result_bresp[id]));

        // mbist_start is driven from the clock process like every other input, because a pulse set
        // from here met the core's edge in a different order in the mutant build and was missed
        @(posedge clk);
        mbist_start_level = 1;
        start = cycle;
        wait_cycles(2);
        mbist_start_level = 0;
        if (with_fault) begin
            wait_cycles(100);
            reg_expect(REG_MBIST_MAP, 0, "mbist with fault: MBIST_MAP before done");
        end
        while (!mbist_done && cycle - start < 20000)
            @(posedge clk);
        @(posedge clk);
        took = mbist_done_cycle - mbist_start_cycle;
        if (!mbist_done) begin
            fail("mbist_done not reached in 20000 cycles");
        end else begin
            print_figure("mbist_cycles", real'(took));
            wait_cycles(20);
            if (!mbist_done)
                fail("mbist_done fell before reset");
            if (with_fault) begin
                if (!mbist_fail)
                    fail("mbist_fail low with a faulty macro");
                reg_expect(REG_MBIST, 3, "mbist with fault: MBIST");
                if (expect_map >= 0)
                    reg_expect(REG_MBIST_MAP, 32'(expect_map), "mbist with fault: MBIST_MAP");
            end else begin
                if (mbist_fail)
                    fail("mbist_fail high on good macros");
                reg_expect(REG_MBIST, 1, "mbist: MBIST");
                reg_expect(REG_MBIST_MAP, 0, "mbist: MBIST_MAP");
            end
        end

        // test mode, then back to functional mode with the table reloaded
        if (!with_fault)
            test_mode_traffic();
        core_reset_mode(0);
        model.forget_memories();
        wait_cycles(4);
        if (mbist_done)
            fail("mbist_done still high after reset");
        reg_expect(REG_MBIST, 0, "mbist after reset");
        if (!with_fault) begin
            nexus_default(8);
            traffic_defaults();
            host.nexus_pool.delete();
            for (int n = 0; n < 8; n++)
                host.nexus_pool.push_back(n);
            host.limit = host.sent + 200;
            host.run = 1;
            end_checks("after mbist");
        end else begin
            fault_traffic(fault_list);
        end
    endtask

    // Test mode with scan_en at 0: every macro read returns the bypass of the macro's inputs, so
    // sides, slots, generations and statuses come from bypassed words and only the lane pairs of
    // the submissions are checked. Path B is disabled, so only A reads the store. Every command
    // names nexus entry 0, written with A preferred as the last register access of each round,
    // because in the present RTL a lookup that meets the table's idle inputs sees that access.
    task automatic test_mode_traffic();
        int taken;
        judge = 0;
        core_reset_mode(0, 1);
        taken = 0;
        for (int round = 0; round < 2; round++) begin
            if (round > 0)
                core_reset(8);
            reg_write(REG_CONTROL, 32'h3);
            nexus_write(0, $urandom, nexus_fields(round, 0, 0, 0, 1));
            test_traffic.nexus = '0;
            test_traffic.start_round();
            test_mode_run = 1;
            wait_cycles(1800);
            test_traffic.run = 0;
            wait_cycles(100);
            test_mode_run = 0;
            taken += test_traffic.taken.size();
        end

        $display("test mode: %0d commands taken, %0d beats sent on A and %0d on B, %0d beats with no taken beat in a lane",
            taken, test_traffic.beats[0], test_traffic.beats[1], test_traffic.unmatched);
        for (int b = 0; b < 4; b++)
            $display("test mode: data bank %0d, lane pairs checked: %0d in beat 0, %0d in beat 1", b,
                test_traffic.checked[b][0], test_traffic.checked[b][1]);
        if (test_traffic.checked[3][0] < 20)
            fail($sformatf("test mode: lanes 0-1 of data bank 3 checked in %0d submissions, at least 20 needed", test_traffic.checked[3][0]));
        judge_pending = 1;
    endtask

    // The faulty rows stay in use after the test. A stuck tag bit in row 5 of metadata bank b must
    // show in every status of slot {b[1], 5, b[0]}, the slot that Memories and banks puts in that
    // row, and in no other. Entry bits under a data fault are kept at 0 so that they do not show.
    task automatic fault_traffic(string list);
        int start;
        bit followed;
        start = 0;
        followed = 1;
        for (int i = 0; i <= list.len(); i++) begin
            if (i == list.len() || list[i] == ",") begin
                string item;
                int    stuck;
                int    bank;
                int    lane;
                item = list.substr(start, i - 1);
                stuck = 0;
                for (int k = 0; k < item.len(); k++)
                    if (item[k] == ":") begin
                        stuck = item.substr(k + 1, item.len() - 1).atoi();
                        item = item.substr(0, k - 1);
                        break;
                    end
                if ($sscanf(item, "u_data.g_bank[%d].g_lane[%d]", bank, lane) == 2) begin
                    model.sqe_zero[256 * (lane / 2) + 128 * (lane % 2) + stuck] = 1'b1;
                end else if ($sscanf(item, "u_meta.g_bank[%d]", bank) == 1 && stuck >= 29 && stuck <= 44 &&
                             model.fault_slot < 0) begin
                    model.fault_slot = (bank / 2) * 512 + 5 * 2 + bank % 2;
                    model.fault_tag_bit = 16'(1) << (stuck - 29);
                end else begin
                    fail($sformatf("mbist_fault: traffic cannot follow the fault %s, only data faults and one metadata tag bit (29 to 44)",
                        list.substr(start, i - 1)));
                    followed = 0;
                end
                start = i + 1;
            end
        end
        if (model.fault_slot < 0) begin
            fail("mbist_fault: no metadata fault in the tag field to follow in traffic");
            followed = 0;
        end

        // side B, so that the commands cycle through half 1
        if (followed) begin
            nexus_default(8);
            traffic_defaults();
            host.nexus_pool.delete();
            for (int n = 1; n < 8; n += 2)
                host.nexus_pool.push_back(n);
            host.limit = host.sent + 800;
            host.run = 1;
            end_checks("after mbist with faults");
            if (model.fault_statuses == 0)
                fail($sformatf("mbist_fault: no status came from slot %0d, whose metadata row is faulty", model.fault_slot));
        end
        model.fault_slot = -1;
        model.fault_tag_bit = '0;
        model.sqe_zero = '0;
    endtask

    // path loss, holds, retry limit, stale and late completions
    task automatic test_failover();
        serial_list_t list;
        serial_list_t extra;
        int           timeout_cycles;
        int           t_loss;

        start_bench();
        nexus_default(32);
        traffic_defaults();
        timeout_cycles = 600;
        set_config(0, timeout_cycles, 16'hFFFF, 2);

        // retry limit: A, B, A, then the path error with three abandoned copies (case 1)
        list = send(10, 4);
        set_policy(0, list, POLICY_HOLD);
        set_policy(1, list, POLICY_HOLD);
        wait_done(list, 6 * timeout_cycles, "retry limit");
        expect_outcome(list, 2, 1, 8'h00, "retry limit");
        foreach (list[i]) begin
            host_command c;
            c = model.commands[list[i]];
            if (c.t_status - c.t_beat1 < 3 * (timeout_cycles - 1))
                fail($sformatf("retry limit: command %0d ended after %0d cycles, under three timeouts", c.serial, c.t_status - c.t_beat1));
        end
        wait_cycles(50);
        check_busy(4, "retry limit, draining");
        ctrl[0].release_held();
        ctrl[1].release_held();
        wait_quiet(2000, "retry limit");
        check_busy_model("retry limit, copies back");
        check_drops("retry limit");
        set_config(0, timeout_cycles, 3000, 3);

        // both paths of drive 7 lost with 40 commands in flight (R1)
        list = send(7, 40);
        set_policy(1, list, POLICY_HOLD);
        wait_all_received(list, 1, 2000, "drive 7");
        path_drive(0, 7, 0);
        path_drive(1, 7, 0);
        wait_cycles(150);
        if (!none_done(list))
            fail("drive 7: a command ended right after the path loss");
        foreach (list[i])
            if (model.commands[list[i]].copies != 1)
                fail($sformatf("drive 7: command %0d reissued with no usable side", list[i]));

        // a late completion from the old side still hits a held slot
        for (int i = 0; i < 5; i++)
            ctrl[1].release_command(list[i]);
        wait_cycles(100);
        for (int i = 0; i < 5; i++)
            if (!model.commands[list[i]].done || model.commands[list[i]].error_status)
                fail($sformatf("drive 7: held command %0d did not complete from its old side", list[i]));

        // released on B, the preferred side, whose second copies complete
        for (int i = 5; i < 40; i++)
            ctrl[1].policy[list[i]] = POLICY_NORMAL;
        path_drive(0, 7, 1);
        path_drive(1, 7, 1);
        wait_done(list, 3000, "drive 7 release");
        begin
            serial_list_t rest;
            for (int i = 5; i < 40; i++)
                rest.push_back(list[i]);
            expect_outcome(rest, 0, 2, -1, "drive 7 release");
        end
        ctrl[1].release_held();
        wait_quiet(3000, "drive 7");

        // timeout with the other side down reissues on the own side (R1)
        path_drive(1, 4, 0);
        wait_cycles(20);
        list = send(4, 10);
        set_policy(0, list, POLICY_NEVER);
        foreach (list[i])
            ctrl[0].policy_copies[list[i]] = 1;
        wait_done(list, 4 * timeout_cycles, "own side after timeout");
        expect_outcome(list, 2, 0, -1, "own side after timeout");
        path_drive(1, 4, 1);
        wait_quiet(3000, "own side after timeout");

        // hold over several scan passes, released by an ALUA write (R2)
        nexus_alua(6, 0, 2);
        list = send(6, 6);
        set_policy(0, list, POLICY_HOLD);
        wait_all_received(list, 0, 2000, "hold");
        wait_cycles(timeout_cycles * 8 / 10);
        path_drive(0, 6, 0);
        t_loss = cycle;
        wait_cycles(timeout_cycles * 7 / 10);
        if (!none_done(list))
            fail("hold: a held command ended before TIMEOUT in hold");
        nexus_alua(6, 0, 0);
        wait_done(list, 3000, "hold release");
        expect_outcome(list, 1, 1, -1, "hold release");
        path_drive(0, 6, 1);
        ctrl[0].release_held();
        wait_quiet(3000, "hold");

        // no usable side until TIMEOUT in hold gives the hold error (R1)
        list = send(9, 4);
        set_policy(1, list, POLICY_HOLD);
        wait_all_received(list, 1, 2000, "hold error");
        path_drive(0, 9, 0);
        path_drive(1, 9, 0);
        t_loss = cycle;
        wait_cycles(10);
        extra = send(9, 4);
        wait_done(list, 4 * timeout_cycles, "hold error");
        wait_done(extra, 4 * timeout_cycles, "hold error at allocation");
        expect_outcome(list, 0, 1, 8'h02, "hold error");
        expect_outcome(extra, 0, 0, 8'h02, "hold error at allocation");
        foreach (list[i])
            if (model.commands[list[i]].t_status - t_loss < timeout_cycles - 1)
                fail($sformatf("hold error: command %0d ended %0d cycles after the hold", list[i], model.commands[list[i]].t_status - t_loss));
        path_drive(0, 9, 1);
        path_drive(1, 9, 1);
        ctrl[1].release_held();
        wait_quiet(3000, "hold error");

        // duplicates, stray identifiers and a completion from the wrong side
        ctrl[0].percent_duplicate = 100;
        ctrl[1].percent_duplicate = 100;
        list = send(0, 10);
        extra = send(1, 10);
        wait_done(list, 3000, "duplicates");
        wait_done(extra, 3000, "duplicates");
        ctrl[0].percent_duplicate = 0;
        ctrl[1].percent_duplicate = 0;
        for (int i = 0; i < 4; i++) begin
            int s;
            do
                s = int'($urandom % 1024);
            while (!model.slot_idle(s));
            ctrl[i % 2].inject({6'($urandom), 10'(s)}, -1, 5 * i, 0);
        end
        list = send(2, 1);
        set_policy(0, list, POLICY_HOLD);
        wait_all_received(list, 0, 2000, "wrong side");
        ctrl[1].inject(ctrl[0].cid_of[list[0]], list[0], 0, 0);
        wait_cycles(60);
        if (model.commands[list[0]].done)
            fail("wrong side: a completion from B ended a command sent on A");
        ctrl[0].release_held();
        wait_quiet(3000, "stray completions");
        check_drops("stray completions");

        // a late copy keeps its slot draining while the other slots cycle round (R3)
        set_config(0, timeout_cycles, 30000, 3);
        list = send(12, 1);
        set_policy(0, list, POLICY_HOLD);
        wait_done(list, 3 * timeout_cycles, "late copy");
        expect_outcome(list, 1, 1, -1, "late copy");
        host.limit = host.sent + 1100;
        host.run = 1;
        wait_quiet(20000, "reuse around a draining slot");
        host.run = 0;
        begin
            int s;
            s = model.commands[list[0]].slot;
            if (model.reuse_count[s] != 1)
                fail($sformatf("late copy: slot %0d reused while draining", s));
            ctrl[0].release_held();
            wait_quiet(2000, "late copy counted off");
            host.limit = host.sent + 1100;
            host.run = 1;
            wait_quiet(20000, "reuse after the drain");
            host.run = 0;
            // the abandoned copy comes back once more, long after its slot moved on
            ctrl[0].inject(ctrl[0].cid_of[list[0]], list[0], 0, 0);
            wait_quiet(2000, "very late copy");
        end
        check_drops("late copy");

        // A starved of credits with queued copies, then A lost (R5)
        set_config(0, timeout_cycles, 2000, 3);
        ctrl[0].credit_stall = 1;
        extra = send(0, 8);
        wait_all_received(extra, 0, 2000, "A credits used up");
        extra = send(1, 10);
        wait_done(extra, 3000, "B while A starves");
        list = send(0, 8);
        wait_cycles(200);
        extra = send(3, 10);
        wait_done(extra, 3000, "B beside a full A queue");
        for (int d = 0; d < 24; d++)
            path_drive(0, d, 0);
        wait_done(list, 3000, "A lost with queued copies");
        expect_outcome(list, 0, 1, -1, "A lost with queued copies");
        for (int d = 0; d < 24; d++)
            path_drive(0, d, 1);
        ctrl[0].credit_stall = 0;
        wait_cycles(500);
        wait_quiet(3000, "A back");
        foreach (list[i])
            if (model.commands[list[i]].copies_side[0] != 0)
                fail($sformatf("R5: cancelled copy of command %0d left on A", list[i]));

        // a drive number of 24 or more names no path, so the command is held until the hold error
        nexus_write(40, $urandom, nexus_fields(25, 0, 0, 0, 1));
        nexus_write(41, $urandom, nexus_fields(30, 0, 0, 1, 1));
        list = send(40, 2);
        extra = send(41, 2);
        wait_done(list, 4 * timeout_cycles, "drive 25");
        wait_done(extra, 4 * timeout_cycles, "drive 30");
        expect_outcome(list, 0, 0, 8'h02, "drive 25");
        expect_outcome(extra, 0, 0, 8'h02, "drive 30");

        failover_error_copies();
        failover_path_flapping();
        failover_timeout_zero();
        end_checks("failover");
    endtask

    // A change of path_up does not hold the sequencer's scan back. With a change in every cycle on
    // a path that no command uses, every command must still time out and move to B within the
    // window of the Registers section, slots beyond the first group of 32 included.
    task automatic failover_path_flapping();
        serial_list_t list;
        int           timeout_cycles;
        int           checked;
        timeout_cycles = 300;
        set_config(0, timeout_cycles, 3000, 3);
        list = send(0, 40);
        set_policy(0, list, POLICY_HOLD);
        wait_all_received(list, 0, 2000, "path flapping");

        // path B of drive 23 toggles, which no command in flight uses
        path_flap[47] = 1'b1;
        model.set_path(path_value ^ path_flap);
        wait_cycles(timeout_cycles * model.tick_cycles() + model.scan_pass_cycles());
        checked = 0;
        foreach (list[i]) begin
            host_command c;
            c = model.commands[list[i]];
            if (c.slot >= 32)
                checked++;
            if (!c.done && c.copies < 2)
                fail($sformatf("path flapping: command %0d on slot %0d not acted on while a path changes every cycle", c.serial, c.slot));
        end
        if (checked < 8)
            fail($sformatf("path flapping: only %0d commands outside the first group", checked));
        path_flap = '0;
        model.set_path(path_value);

        // the moved copies complete on B
        wait_done(list, 3 * model.scan_pass_cycles(), "after path flapping");
        expect_outcome(list, 1, 1, -1, "after path flapping");
        ctrl[0].release_held();
        wait_quiet(3000, "after path flapping");
        check_drops("after path flapping");
    endtask

    // TIMEOUT 0 reissues at every scan visit. A pass looks at each of the LOG_DEPTH / 32 groups, at
    // least one cycle each, so two reissued copies of one command are at least that far apart.
    task automatic failover_timeout_zero();
        serial_list_t list;
        host_command  c;
        set_config(0, 0, 3000, 3);
        list = send(2, 1);
        set_policy(0, list, POLICY_HOLD);
        set_policy(1, list, POLICY_HOLD);
        wait_done(list, 4000, "TIMEOUT 0");
        expect_outcome(list, -1, -1, 8'h00, "TIMEOUT 0");
        c = model.commands[list[0]];
        if (c.t_copies.size() < 3)
            fail($sformatf("TIMEOUT 0: %0d copies of command %0d, at least two reissues expected", c.t_copies.size(), c.serial));
        for (int i = 2; i < c.t_copies.size(); i++)
            if (c.t_copies[i] - c.t_copies[i - 1] < LOG_DEPTH / 32)
                fail($sformatf("TIMEOUT 0: reissues of command %0d sent %0d cycles apart, a scan pass takes at least %0d",
                    c.serial, c.t_copies[i] - c.t_copies[i - 1], LOG_DEPTH / 32));
        ctrl[0].release_held();
        ctrl[1].release_held();
        wait_quiet(3000, "TIMEOUT 0");
        check_drops("TIMEOUT 0");
        set_config(0, 600, 3000, 3);
    endtask

    // credits, status back-pressure, completion bursts, full queues, deep one-side traffic
    task automatic test_backpressure();
        serial_list_t list;
        serial_list_t extra;
        start_bench();
        nexus_default(32);
        traffic_defaults();
        set_config(3, 2000, 300, 3);

        // A out of credits while traffic runs, then back (R5)
        host.run = 1;
        host.limit = host.sent + 300;
        wait_cycles(100);
        ctrl[0].credit_stall = 1;
        wait_cycles(1500);
        ctrl[0].credit_stall = 0;
        wait_quiet(20000, "credits back");

        // status back-pressure with ten hits waiting on each side (R6)
        list = send(0, 10);
        extra = send(1, 10);
        set_policy(0, list, POLICY_HOLD);
        set_policy(1, extra, POLICY_HOLD);
        wait_all_received(list, 0, 2000, "R6");
        wait_all_received(extra, 1, 2000, "R6");
        hs_mode = 2;
        wait_cycles(5);
        ctrl[0].release_held();
        ctrl[1].release_held();
        wait_cycles(40);
        hs_mode = 0;
        wait_done(list, 500, "R6");
        wait_done(extra, 500, "R6");
        expect_outcome(list, 1, 0, -1, "R6 side A");
        expect_outcome(extra, 0, 1, -1, "R6 side B");

        // random status back-pressure under traffic
        hs_mode = 1;
        hs_percent = 40;
        host.limit = host.sent + 400;
        host.run = 1;
        wait_quiet(20000, "random hs_ready");
        hs_mode = 0;

        // one completion per cycle on one side, then on both sides at once (R4)
        for (int side = 0; side < 2; side++) begin
            list = send(side, 32);
            set_policy(side, list, POLICY_HOLD);
            wait_all_received(list, side, 3000, "R4");
            wait_cycles(30);
            burst_start();
            ctrl[side].release_held_descending();
            while (ctrl[side].queue.size() > 0 || ctrl[side].cq_valid)
                @(posedge clk);
            burst_end($sformatf("R4 burst on side %0d", side), 0);
            wait_done(list, 500, "R4 one side");
        end
        list = send(0, 3);
        extra = send(1, 3);
        set_policy(0, list, POLICY_HOLD);
        set_policy(1, extra, POLICY_HOLD);
        wait_all_received(list, 0, 2000, "R4 both");
        wait_all_received(extra, 1, 2000, "R4 both");
        wait_cycles(30);
        @(negedge clk);
        burst_start();
        ctrl[0].release_held_descending();
        ctrl[1].release_held_descending();
        wait_cycles(6);
        burst_end("R4 three on both sides", 0);
        wait_done(list, 500, "R4 both");
        wait_done(extra, 500, "R4 both");
        list = send(0, 16);
        extra = send(1, 16);
        set_policy(0, list, POLICY_HOLD);
        set_policy(1, extra, POLICY_HOLD);
        wait_all_received(list, 0, 2000, "R4 long");
        wait_all_received(extra, 1, 2000, "R4 long");
        @(negedge clk);
        burst_start();
        ctrl[0].release_held_descending();
        ctrl[1].release_held_descending();
        while (ctrl[0].queue.size() > 0 || ctrl[0].cq_valid || ctrl[1].queue.size() > 0 || ctrl[1].cq_valid)
            @(posedge clk);
        burst_end("R4 sixteen on both sides", 8);
        wait_done(list, 500, "R4 long");
        wait_done(extra, 500, "R4 long");

        // B queue full while A's paths fail over to B (case 2)
        ctrl[1].credit_stall = 1;
        wait_cycles(20);
        extra = send(1, 8);
        wait_all_received(extra, 1, 2000, "B credits used up");
        extra = send(1, 8);
        wait_cycles(100);
        list = send(2, 6);
        set_policy(0, list, POLICY_HOLD);
        wait_all_received(list, 0, 2000, "case 2");
        path_drive(0, 2, 0);
        wait_cycles(1000);
        if (!none_done(list))
            fail("case 2: a command ended while queue B was full");
        ctrl[1].credit_stall = 0;
        wait_done(list, 3000, "case 2");
        wait_done(extra, 3000, "case 2");
        expect_outcome(list, 1, 1, -1, "case 2");
        path_drive(0, 2, 1);
        ctrl[0].release_held();
        wait_quiet(3000, "case 2");
        check_drops("case 2");

        backpressure_full_queue_failover();
        set_config(3, 2000, 300, 3);

        // 560 commands in flight on side A, more than one half holds (case 6)
        wait_drains(20000, "before case 6");
        list = send(0, 560);
        set_policy(0, list, POLICY_HOLD);
        wait_all_received(list, 0, 6000, "case 6");
        wait_cycles(50);
        check_busy_model("case 6");
        if (model.seen_half1_on_a < 560 - LOG_DEPTH / 2)
            fail($sformatf("case 6: %0d side-A commands in the upper half, at least %0d expected", model.seen_half1_on_a, 560 - LOG_DEPTH / 2));

        // every slot of both halves in use: the log holds LOG_DEPTH commands and ingress stops
        begin
            int received_before;
            received_before = ctrl[0].received;
            extra = send(0, LOG_DEPTH - 560 + 4);
            set_policy(0, extra, POLICY_HOLD);
            wait_cycles(1200);
            if (ctrl[0].received - received_before != LOG_DEPTH - 560)
                fail($sformatf("full log: %0d more commands sent, %0d slots were free", ctrl[0].received - received_before, LOG_DEPTH - 560));
            check_busy(LOG_DEPTH, "full log");
            if (hc_ready)
                fail("full log: hc_ready high with every slot in use");
        end
        foreach (extra[i])
            ctrl[0].policy[extra[i]] = POLICY_NORMAL;
        ctrl[0].release_held();
        wait_done(list, 6000, "case 6");
        wait_done(extra, 6000, "full log");
        expect_outcome(list, 1, 0, -1, "case 6");
        backpressure_one_controller();

        // gaps between the two beats (case 3)
        host.percent_beat_gap = 50;
        host.beat_gap_max = 12;
        host.percent_idle = 20;
        host.limit = host.sent + 300;
        host.run = 1;
        wait_quiet(20000, "beat gaps");
        host.percent_beat_gap = 0;
        host.percent_idle = 0;
        backpressure_beat_gap_slot();

        end_checks("backpressure");
    endtask

    // Model counterexamples
    // Each case below replays one scenario of the protocol models at the ports.

    // held commands on one side until that side has used every credit it was given
    task automatic starve(int side, int n, ref serial_list_t used);
        ctrl[side].credit_stall = 1;
        wait_cycles(10);
        while (ctrl[side].commands_taken < ctrl[side].credits_given) begin
            serial_list_t one;
            int           taken_before;
            taken_before = ctrl[side].commands_taken;
            one = send(n, 1);
            set_policy(side, one, POLICY_HOLD);
            used.push_back(one[0]);
            while (ctrl[side].commands_taken == taken_before)
                @(posedge clk);
            wait_cycles(4);
        end
    endtask

    task automatic wait_drains(int limit, string what);
        int start;
        start = cycle;
        for (int s = 0; s < SLOTS; s++)
            while (model.draining[s] && (cycle - model.drain_from[s]) < model.drain_high[s]) begin
                @(posedge clk);
                if (cycle - start > limit) begin
                    fail($sformatf("%s: slot %0d still draining", what, s));
                    return;
                end
            end
    endtask

    function automatic int slot_of(int serial);
        return model.commands[serial].slot;
    endfunction

    // Counterexample 1: the repeat of B's completion must not count off A's copy, so the slot
    // stays out of use while A holds it; counterexample 7 rides on the same full half.
    task automatic race_duplicate_and_wrap(ref serial_list_t fill);
        serial_list_t x;
        serial_list_t more;
        int           s;
        logic [5:0]   g0;
        int           reuses;
        bit           wrapped;

        set_config(0, 400, 3000, 3);
        x = send(0, 1);
        set_policy(0, x, POLICY_HOLD);
        wait_done(x, 2000, "counterexample 1");
        expect_outcome(x, 1, 1, -1, "counterexample 1");
        s = slot_of(x[0]);
        g0 = model.commands[x[0]].gen_first;
        if (s >= 512)
            fail($sformatf("counterexample 1: a command first sent on A took slot %0d of half 1", s));
        ctrl[1].inject(ctrl[1].cid_of[x[0]], x[0], 0, 0);

        // the rest of half 0 fills while slot s drains
        reg_write(REG_TIMEOUT, 16'hF000);
        fill = send(0, LOG_DEPTH / 2 - 1);
        set_policy(0, fill, POLICY_HOLD);
        wait_all_received(fill, 0, 4000, "counterexample 1 fill");
        more = send(0, 6);
        wait_done(more, 2000, "counterexample 1, half 0 full");
        foreach (more[i])
            if (slot_of(more[i]) < 512)
                fail($sformatf("counterexample 1: command %0d took slot %0d with half 0 full", more[i], slot_of(more[i])));
        check_busy_model("counterexample 1, A's copy still out");
        check_drops("counterexample 1, repeat dropped");

        // A's copy comes back as a drop and frees the slot
        ctrl[0].release_command(x[0]);
        wait_cycles(60);
        check_drops("counterexample 1, A's copy dropped");
        check_busy_model("counterexample 1, slot free");

        // counterexample 7: two commands for the half with one free slot
        more = send(0, 2);
        wait_done(more, 2000, "counterexample 7");
        if (slot_of(more[0]) != s && slot_of(more[1]) != s)
            fail($sformatf("counterexample 7: neither command took slot %0d, the only free slot of half 0", s));

        // reuse slot s until its generation is that of A's first copy again
        reuses = 0;
        wrapped = 0;
        while (!wrapped && reuses < 70) begin
            serial_list_t one;
            one = send(0, 1);
            ctrl[0].policy[one[0]] = POLICY_DELAY;
            ctrl[0].policy_delay[one[0]] = 6;
            wait_done(one, 1000, "counterexample 1 reuse");
            reuses++;
            if (slot_of(one[0]) != s)
                fail($sformatf("counterexample 1: reuse %0d took slot %0d, slot %0d was the only free one of half 0", reuses, slot_of(one[0]), s));
            else if (model.commands[one[0]].gen_first == g0)
                wrapped = 1;
            else if (model.commands[one[0]].error_status)
                break;
        end
        if (!wrapped)
            fail($sformatf("counterexample 1: slot %0d did not come back to generation %0d in %0d reuses", s, g0, reuses));
        check_drops("counterexample 1 after the wrap");

        // every slot of the full half is found when it is the only free one
        more = send(0, 1);
        set_policy(0, more, POLICY_HOLD);
        wait_all_received(more, 0, 1000, "full half sweep");
        if (slot_of(more[0]) != s)
            fail($sformatf("full half sweep: command %0d took slot %0d, slot %0d was the only free one of half 0", more[0], slot_of(more[0]), s));
        fill.push_back(more[0]);
        sweep_full_half(fill);
        sweep_scattered(fill);
        two_free_in_one_group(fill);
    endtask

    task automatic sweep_full_half(ref serial_list_t fill);
        int count;
        count = fill.size();
        for (int i = 0; i < count; i++) begin
            refill_one(fill, fill[i], "full half sweep");
            if (errors > 0)
                break;
        end
    endtask

    // Search position of a slot of half 0. Slot bits 0 and 1 change places, which is its own inverse.
    function automatic int search_position(int s);
        return (s & ~3) | ((s & 1) << 1) | ((s >> 1) & 1);
    endfunction

    // held commands of the full half 0 by search position, -1 where none was found
    function automatic void held_by_position(serial_list_t fill, ref int by_position [LOG_DEPTH / 2]);
        foreach (by_position[p])
            by_position[p] = -1;
        foreach (fill[i]) begin
            host_command c;
            c = model.commands[fill[i]];
            if (!c.done && !c.lost && c.slot >= 0 && c.slot < 512)
                by_position[search_position(c.slot)] = fill[i];
        end
    endfunction

    // free one held slot of the full half 0 and check that the next command for A takes it
    task automatic refill_one(ref serial_list_t fill, input int serial, string what);
        serial_list_t held;
        serial_list_t one;
        int           freed;
        held.push_back(serial);
        freed = slot_of(serial);
        ctrl[0].release_command(serial);
        wait_done(held, 1000, {what, ", release"});
        one = send(0, 1);
        set_policy(0, one, POLICY_HOLD);
        wait_all_received(one, 0, 1000, what);
        if (slot_of(one[0]) != freed)
            fail($sformatf("%s: command %0d took slot %0d, slot %0d was the only free one of half 0", what, one[0], slot_of(one[0]), freed));
        fill.push_back(one[0]);
    endtask

    // Every slot of the full half freed again, in steps of 37 search positions. Each one then lies
    // in another group than the slot taken before it, at every offset of its group.
    task automatic sweep_scattered(ref serial_list_t fill);
        int by_position [LOG_DEPTH / 2];
        int missing;
        held_by_position(fill, by_position);
        missing = 0;
        for (int k = 0; k < LOG_DEPTH / 2; k++) begin
            int p;
            p = (k * 37) % (LOG_DEPTH / 2);
            if (by_position[p] < 0) begin
                missing++;
                continue;
            end
            refill_one(fill, by_position[p], "scattered sweep");
            if (errors > 0)
                break;
        end
        if (missing > 0)
            fail($sformatf("scattered sweep: %0d slots of half 0 held by no command", missing));
    endtask

    // Two free slots in one group, the higher freed first. The allocator offers the higher one with
    // the lower as its successor, and the search then runs inside the group below the reserved slot.
    task automatic two_free_in_one_group(ref serial_list_t fill);
        int           by_position [LOG_DEPTH / 2];
        serial_list_t held;
        serial_list_t two;
        int           low;
        int           high;
        held_by_position(fill, by_position);
        low = 5 * 32 + 5;
        high = 5 * 32 + 20;
        if (by_position[low] < 0 || by_position[high] < 0) begin
            fail("two free slots in one group: half 0 is not full");
            return;
        end
        held.push_back(by_position[high]);
        ctrl[0].release_command(by_position[high]);
        wait_done(held, 1000, "two free slots in one group");
        held.push_back(by_position[low]);
        ctrl[0].release_command(by_position[low]);
        wait_done(held, 1000, "two free slots in one group");
        two = send(0, 2);
        set_policy(0, two, POLICY_HOLD);
        wait_all_received(two, 0, 1000, "two free slots in one group");
        if (!((slot_of(two[0]) == slot_of(held[0]) && slot_of(two[1]) == slot_of(held[1])) ||
              (slot_of(two[0]) == slot_of(held[1]) && slot_of(two[1]) == slot_of(held[0]))))
            fail($sformatf("two free slots in one group: commands took slots %0d and %0d, slots %0d and %0d were free",
                slot_of(two[0]), slot_of(two[1]), slot_of(held[0]), slot_of(held[1])));
        fill.push_back(two[0]);
        fill.push_back(two[1]);
    endtask

    // Counterexample 2: error at the retry limit with the reissued copy still queued on B; its bit
    // keeps the slot draining after A's copy is back.
    task automatic race_error_queued();
        serial_list_t x;
        serial_list_t b_used;
        serial_list_t more;
        int           s;
        logic [5:0]   g0;

        set_config(0, 16'hF000, 3000, 1);
        starve(1, 1, b_used);
        x = send(2, 1);
        set_policy(0, x, POLICY_HOLD);
        wait_all_received(x, 0, 2000, "counterexample 2");
        s = slot_of(x[0]);
        g0 = model.commands[x[0]].gen_first;
        path_drive(0, 2, 0);
        wait_cycles(200);
        path_drive(1, 2, 0);
        wait_done(x, 2000, "counterexample 2");
        expect_outcome(x, 1, 0, 8'h00, "counterexample 2");
        model.lost[s][6'(g0 + 1)] = 1'b1;
        path_drive(0, 2, 1);
        path_drive(1, 2, 1);

        // A's copy comes back early, and round robin passes the slot while B's bit is still set
        ctrl[0].release_command(x[0]);
        wait_cycles(60);
        check_busy_model("counterexample 2, A's copy back, B's cancelled copy owed");
        more = send(0, LOG_DEPTH / 2 + 16);
        wait_done(more, 20000, "counterexample 2, round robin past the slot");

        // B's credits return and the cancelled copy never leaves
        ctrl[1].credit_stall = 0;
        ctrl[1].init_credits += 8;
        ctrl[1].release_held();
        wait_done(b_used, 2000, "counterexample 2, B's credits back");
        wait_cycles(100);
        if (model.commands[x[0]].copies_side[1] != 0)
            fail("counterexample 2: the cancelled copy left on B");
        check_drops("counterexample 2");
        reg_write(REG_MAX_RETRY, 3);
    endtask

    // Counterexample 3: error at the retry limit while B still holds its copy
    task automatic race_error_sent();
        serial_list_t x;

        // let what counterexample 2 left draining run out first
        reg_write(REG_DRAIN, 100);
        wait_cycles(400);
        set_config(0, 16'hF000, 3000, 1);
        x = send(2, 1);
        set_policy(0, x, POLICY_HOLD);
        set_policy(1, x, POLICY_HOLD);
        wait_all_received(x, 0, 2000, "counterexample 3");
        path_drive(0, 2, 0);
        wait_all_received(x, 1, 2000, "counterexample 3 reissue");
        ctrl[0].release_command(x[0]);
        wait_cycles(60);
        if (model.commands[x[0]].done)
            fail("counterexample 3: A's old copy ended the command");
        path_drive(1, 2, 0);
        wait_done(x, 2000, "counterexample 3");
        expect_outcome(x, 1, 1, 8'h00, "counterexample 3");
        path_drive(0, 2, 1);
        path_drive(1, 2, 1);
        wait_cycles(60);
        check_busy_model("counterexample 3, B's copy still out");
        ctrl[1].release_command(x[0]);
        wait_cycles(60);
        check_drops("counterexample 3");
        check_busy_model("counterexample 3, B's copy back");
        reg_write(REG_MAX_RETRY, 3);
    endtask

    // Counterexample 4: a copy queued without credits times out and is cancelled
    task automatic race_queued_timeout();
        serial_list_t x;
        serial_list_t a_used;

        set_config(0, 300, 400, 3);
        starve(0, 0, a_used);
        x = send(0, 2);
        wait_done(x, 3000, "counterexample 4");
        expect_outcome(x, 0, 1, -1, "counterexample 4");
        ctrl[0].credit_stall = 0;
        ctrl[0].init_credits += 8;
        ctrl[0].release_held();
        wait_done(a_used, 3000, "counterexample 4, A's credits back");
        wait_cycles(100);
        foreach (x[i])
            if (model.commands[x[i]].copies_side[0] != 0)
                fail($sformatf("counterexample 4: cancelled copy of command %0d left on A", x[i]));
        wait_quiet(3000, "counterexample 4");
        check_drops("counterexample 4");
    endtask

    // Counterexample 5: a hit swept cycle by cycle across the timeout of its own slot
    task automatic race_hit_at_timeout();
        set_config(0, 200, 400, 3);
        for (int offset = -8; offset < 8; offset++) begin
            serial_list_t one;
            host_command  c;
            one = send(0, 1);
            ctrl[0].policy[one[0]] = POLICY_DELAY;
            ctrl[0].policy_delay[one[0]] = 196 + offset;
            ctrl[0].policy_copies[one[0]] = 1;
            wait_done(one, 2000, "counterexample 5");
            c = model.commands[one[0]];
            if (!c.error_status && c.status_cpl != 0 && c.t_status - model.cpls[c.status_cpl].t_accept > 10)
                fail($sformatf("counterexample 5: offset %0d, status %0d cycles after its completion, one interlock wait allowed",
                    offset, c.t_status - model.cpls[c.status_cpl].t_accept));
            wait_quiet(2000, "counterexample 5");
        end
        check_drops("counterexample 5");
    endtask

    // Counterexample 6: a queue with one free entry when a new command for that side and a reissue
    // onto it meet. Both sides are run because each issue queue takes its own second push.
    task automatic race_last_queue_entry(int x);
        int own_nexus;
        int other_nexus;
        own_nexus = x;
        other_nexus = x ? 4 : 5;
        set_config(0, 16'hF000, 400, 3);
        for (int offset = 0; offset < 6; offset += 2) begin
            serial_list_t used;
            serial_list_t queued;
            serial_list_t moved;
            serial_list_t last;
            starve(x, own_nexus, used);
            queued = send(own_nexus, 7);
            moved = send(other_nexus, 4);
            set_policy(1 - x, moved, POLICY_HOLD);
            wait_all_received(moved, 1 - x, 2000, "counterexample 6");
            wait_cycles(40);
            last = send(own_nexus, 1);
            wait_cycles(2 + offset);
            path_drive(1 - x, other_nexus, 0);
            wait_cycles(300);
            if (!none_done(moved) || !none_done(queued) || !none_done(last))
                fail($sformatf("counterexample 6: a command ended while queue %s was full", x ? "B" : "A"));
            ctrl[x].credit_stall = 0;
            ctrl[x].init_credits += 8;
            ctrl[x].release_held();
            wait_done(queued, 3000, "counterexample 6 queued");
            wait_done(last, 3000, "counterexample 6 last");
            wait_done(moved, 3000, "counterexample 6 moved");
            expect_outcome(moved, 1, 1, -1, "counterexample 6 moved");
            path_drive(1 - x, other_nexus, 1);
            ctrl[1 - x].release_held();
            wait_quiet(3000, "counterexample 6");
        end
        check_drops("counterexample 6");
    endtask

    // Counterexample 9: hs_ready low while both sides complete at one per cycle
    // The status path holds ten statuses (eight in the FIFO, two in the output registers), but the
    // sequencer keeps one token back for an error status, so nine hits fit. Each matcher then holds
    // two more completions in its input registers before its ready stays low.
    task automatic race_status_full();
        localparam int STALL_TAKEN = 8 + 2 - 1 + 2 * 2;
        serial_list_t list;
        serial_list_t extra;
        int           taken;
        int           statuses;
        int           ready_high;
        list = send(0, 12);
        extra = send(1, 12);
        set_policy(0, list, POLICY_HOLD);
        set_policy(1, extra, POLICY_HOLD);
        wait_all_received(list, 0, 2000, "counterexample 9");
        wait_all_received(extra, 1, 2000, "counterexample 9");
        hs_mode = 2;
        wait_cycles(5);
        taken = model.sent[0] + model.sent[1];
        statuses = model.status_total;
        ctrl[0].release_held();
        ctrl[1].release_held();
        wait_cycles(40);

        // both readies stay low once the path is full
        ready_high = 0;
        repeat (40) begin
            @(posedge clk);
            if (cqa_ready || cqb_ready)
                ready_high++;
        end
        taken = model.sent[0] + model.sent[1] - taken;
        if (taken != STALL_TAKEN)
            fail($sformatf("counterexample 9: %0d completions taken with hs_ready low, %0d expected", taken, STALL_TAKEN));
        if (ready_high > 0)
            fail($sformatf("counterexample 9: a completion ready high in %0d of 40 cycles with the status path full", ready_high));

        // every completion taken comes out once hs_ready returns
        hs_mode = 0;
        wait_done(list, 500, "counterexample 9");
        wait_done(extra, 500, "counterexample 9");
        expect_outcome(list, 1, 0, -1, "counterexample 9 side A");
        expect_outcome(extra, 0, 1, -1, "counterexample 9 side B");
        if (model.status_total - statuses != list.size() + extra.size())
            fail($sformatf("counterexample 9: %0d statuses for %0d commands", model.status_total - statuses, list.size() + extra.size()));
        check_drops("counterexample 9");
    endtask

    // Counterexample 10: completions stream into a bank while reissues of its other rows write
    task automatic race_write_meets_read();
        serial_list_t moved;
        serial_list_t done_list;
        moved = send(6, 16);
        done_list = send(0, 16);
        set_policy(0, moved, POLICY_HOLD);
        set_policy(0, done_list, POLICY_HOLD);
        wait_all_received(moved, 0, 2000, "counterexample 10");
        wait_all_received(done_list, 0, 2000, "counterexample 10");
        foreach (moved[i])
            ctrl[0].policy[moved[i]] = POLICY_HOLD;
        @(negedge clk);
        path_drive(0, 6, 0);
        wait_cycles(3);
        for (int i = done_list.size() - 1; i >= 0; i--)
            ctrl[0].release_command(done_list[i]);
        wait_done(done_list, 1000, "counterexample 10");
        wait_done(moved, 2000, "counterexample 10 moved");
        expect_outcome(done_list, 1, 0, -1, "counterexample 10 completed");
        expect_outcome(moved, 1, 1, -1, "counterexample 10 moved");
        foreach (done_list[i]) begin
            host_command c;
            c = model.commands[done_list[i]];
            if (c.status_cpl != 0 && c.t_status - model.cpls[c.status_cpl].t_accept > 26)
                fail($sformatf("counterexample 10: command %0d status %0d cycles after its completion", c.serial,
                    c.t_status - model.cpls[c.status_cpl].t_accept));
        end
        path_drive(0, 6, 1);
        ctrl[0].release_held();
        wait_quiet(3000, "counterexample 10");
        check_drops("counterexample 10");
    endtask

    // Counterexample 8: a failover in sustained traffic keeps two cycles per command
    task automatic race_failover_rate();
        int  first;
        int  count;
        real rate;
        set_config(0, 16'hF000, 400, 3);
        traffic_defaults();
        host.limit = host.sent + 800;
        host.run = 1;
        first = host.t_accept.size();
        while (host.sent < host.limit - 400)
            @(posedge clk);
        path_drive(0, 8, 0);
        path_drive(0, 10, 0);
        while (host.sent < host.limit)
            @(posedge clk);
        count = host.t_accept.size() - first;
        rate = real'(host.t_accept[host.t_accept.size() - 1] - host.t_accept[first + 20]) / real'(count - 21);
        if (rate > 2.0)
            fail($sformatf("counterexample 8: %0.3f cycles per command across a failover, 2.0 specified", rate));
        host.run = 0;
        wait_quiet(20000, "counterexample 8");
        path_drive(0, 8, 1);
        path_drive(0, 10, 1);
        check_drops("counterexample 8");
    endtask

    task automatic race_model_cases();
        serial_list_t fill;
        traffic_defaults();
        set_config(0, 400, 200, 3);
        wait_quiet(20000, "before the model cases");
        wait_drains(20000, "before the model cases");

        race_duplicate_and_wrap(fill);
        ctrl[0].release_held();
        wait_done(fill, 3000, "model cases, half 0 released");
        wait_quiet(3000, "model cases, half 0 released");
        race_error_queued();
        check_busy_model("after counterexample 2");
        race_error_sent();

        race_queued_timeout();
        race_hit_at_timeout();
        race_last_queue_entry(1);
        race_last_queue_entry(0);
        race_status_full();
        race_write_meets_read();
        race_failover_rate();
    endtask

    // slot races: completion against timeout, reallocation during a scan, table writes
    task automatic test_race();
        serial_list_t list;
        serial_list_t extra;
        int           timeout_cycles;
        int           reissues_before;
        start_bench();
        nexus_default(32);
        traffic_defaults();
        timeout_cycles = 300;

        // completion swept across the timeout, retry limit 0 and then 1 (R7)
        for (int limit = 0; limit < 2; limit++) begin
            set_config(0, timeout_cycles, 2000, limit);
            list.delete();
            for (int i = 0; i < 48; i++) begin
                serial_list_t one;
                one = send(i % 2, 1);
                ctrl[i % 2].policy[one[0]] = POLICY_DELAY;
                ctrl[i % 2].policy_delay[one[0]] = timeout_cycles - 30 + i;
                ctrl[i % 2].policy_copies[one[0]] = 1;
                list.push_back(one[0]);
            end
            wait_done(list, 6 * timeout_cycles, "completion against timeout");
            wait_quiet(4000, "completion against timeout");
            check_drops("completion against timeout");
        end

        // long-idle slots reallocated while an unrelated drive's path changes (R8)
        reissues_before = model.reissues_seen;
        set_config(0, 2000, 200, 3);
        host.nexus_pool.delete();
        for (int n = 0; n < 16; n++)
            host.nexus_pool.push_back(n);
        host.limit = host.sent + 1200;
        host.run = 1;
        wait_quiet(20000, "R8 fill");
        wait_cycles(3000);
        ctrl[0].cpl_delay_min = 100;
        ctrl[0].cpl_delay_max = 400;
        ctrl[1].cpl_delay_min = 100;
        ctrl[1].cpl_delay_max = 400;
        host.limit = host.sent + 700;
        host.run = 1;
        while (host.sent < host.limit) begin
            wait_cycles(40);
            path_drive(int'($urandom % 2), 23, 1'($urandom));
        end
        set_path('1);
        wait_quiet(20000, "R8");
        if (model.reissues_seen != reissues_before)
            fail($sformatf("R8: %0d reissues of commands that completed in time", model.reissues_seen - reissues_before));
        traffic_defaults();

        // nexus entries rewritten during lookup and reissue
        set_config(0, 400, 200, 3);
        host.nexus_pool.delete();
        for (int n = 20; n < 24; n++)
            host.nexus_pool.push_back(n);
        ctrl[0].percent_late = 15;
        ctrl[1].percent_late = 15;
        ctrl[0].late_delay = 700;
        ctrl[1].late_delay = 700;
        host.limit = host.sent + 400;
        host.run = 1;
        while (host.sent < host.limit) begin
            int n;
            n = 20 + int'($urandom % 4);
            nexus_write(n, $urandom, nexus_fields(int'($urandom % 20), 0, 1, n % 2, 1));
        end
        wait_quiet(20000, "table writes");
        traffic_defaults();
        for (int n = 20; n < 24; n++)
            nexus_write(n, $urandom, nexus_fields(n, 0, 0, n % 2, 1));

        // both completion streams on one bank: reissued A slots complete on B beside A's own
        set_config(0, 2000, 200, 3);
        list = send(14, 16);
        set_policy(0, list, POLICY_HOLD);
        set_policy(1, list, POLICY_HOLD);
        wait_all_received(list, 0, 2000, "shared bank");
        path_drive(0, 14, 0);
        wait_all_received(list, 1, 3000, "shared bank");
        extra = send(0, 16);
        set_policy(0, extra, POLICY_HOLD);
        wait_all_received(extra, 0, 2000, "shared bank");
        ctrl[0].held.delete();
        ctrl[0].policy.delete();
        wait_cycles(20);
        foreach (extra[i])
            ctrl[0].inject(ctrl[0].cid_of[extra[i]], extra[i], 0, 0);
        ctrl[1].release_held();
        wait_done(list, 2000, "shared bank");
        wait_done(extra, 2000, "shared bank");
        path_drive(0, 14, 1);
        foreach (list[i])
            ctrl[0].inject(ctrl[0].cid_of[list[i]], list[i], 0, 0);
        wait_quiet(3000, "shared bank");
        check_drops("shared bank");

        race_two_pushes();
        race_model_cases();
        end_checks("race");
    endtask

    // Queue A takes an ingress push and a reissue in one cycle: 300 commands held on B fail over to
    // A one by one while new commands for both sides arrive at the full rate. Without other users
    // of its bank an allocation is granted in even cycles, and the sequencer only in odd ones. The
    // duplicates on A keep matcher A in banks 0 and 1 and move some allocations by a cycle, so
    // that the two pushes meet some 60 times, at every position of the queue.
    task automatic race_two_pushes();
        serial_list_t list;
        set_config(0, 16'hF000, 200, 3);
        traffic_defaults();
        list = send(1, 300);
        set_policy(1, list, POLICY_HOLD);
        wait_all_received(list, 1, 3000, "two pushes");
        ctrl[0].percent_duplicate = 100;
        host.limit = host.sent + 2000;
        host.run = 1;
        wait_cycles(100);
        path_drive(1, 1, 0);
        wait_done(list, 20000, "two pushes");
        expect_outcome(list, 1, 1, -1, "two pushes");
        host.run = 0;
        wait_quiet(20000, "two pushes");
        path_drive(1, 1, 1);
        ctrl[1].release_held();
        wait_quiet(3000, "two pushes");
        check_drops("two pushes");
        traffic_defaults();
    endtask

    // rst_n alone in traffic, the link-reset handshake, and a reset inside an AXI transfer
    task automatic test_reset_core();
        int          offset;
        logic [31:0] value;
        start_bench();
        nexus_default(32);
        traffic_defaults();
        set_config(1, 3000, 200, 3);

        for (int round = 0; round < 3; round++) begin
            int id;
            int t_rise;
            set_config(1, 3000, 200, 3);
            host.limit = -1;
            host.run = 1;
            wait_cycles(300 + int'($urandom % 400));

            // an old completion waits at the port through the reset
            ctrl[0].credits_in_init = 1;
            ctrl[1].credits_in_init = 1;
            core_low_edges = 8;
            wait_cycles(5);
            ctrl[0].inject(ctrl[0].last_cid, -1, 0, 1);
            id = axi_post(0, 1, 0, 0, REG_TIMEOUT, 0, 0, 0);
            wait_cycles(2);
            ctrl[0].credits_in_init = 0;
            ctrl[1].credits_in_init = 0;
            while (core_low_edges > 0)
                @(posedge clk);
            t_rise = cycle;
            axi_wait_for(id);
            if (axi_result_rdata[id] != 32'h400)
                fail($sformatf("TIMEOUT read during core reset gave %h, reset value 400", axi_result_rdata[id]));
            if (axi_result_cycle[id] < t_rise + 4)
                fail("AXI read of a core register answered while the core was in reset");
            reg_expect(REG_CONTROL, 32'h7, "after core reset: CONTROL");
            reg_expect(REG_PRESCALE, 32'hF, "after core reset: PRESCALE");
            reg_expect(REG_MAX_RETRY, 32'h3, "after core reset: MAX_RETRY");
            reg_expect(REG_DRAIN, 32'h1000, "after core reset: DRAIN");
            set_config(1, 3000, 200, 3);
            wait_cycles(500);
            host.run = 0;
            wait_quiet(20000, "after core reset");
            check_drops("after core reset");
        end

        // quiet reset: the generations of the log survive
        core_reset(8);
        host.limit = host.sent + 100;
        host.run = 1;
        wait_quiet(20000, "after quiet reset");
        check_drops("after quiet reset");

        // rst_n in each cycle of a register write
        for (offset = 0; offset < 24; offset++) begin
            int id;
            id = axi_post(1, 0, REG_TIMEOUT, 32'h100 + offset, 0, 0, 0, 0);
            wait_cycles(offset);
            core_reset(8);
            axi_wait_for(id);
            reg_read(REG_TIMEOUT, value);
            if (value != 32'h400 && value != 32'h100 + offset)
                fail($sformatf("TIMEOUT reads %h after rst_n at cycle %0d of its write", value, offset));
            reg_write(REG_TIMEOUT, 32'h200 + offset);
            reg_expect(REG_TIMEOUT, 32'h200 + offset, "after rst_n in a transfer");
        end
        set_config(1, 3000, 200, 3);
        reset_core_phases();
        reset_core_credits();

        // A pulses in every init cycle, then gives exactly one credit in the first cycle after
        // init falls; B pulses in every init cycle and then returns its buffer as usual
        wait_quiet(20000, "before the credit boundary");
        ctrl[0].buffer = 1;
        ctrl[0].credit_stall = 1;
        ctrl[0].credits_in_init = 2;
        ctrl[1].credits_in_init = 2;
        core_reset(8);
        ctrl[0].credits_in_init = 0;
        ctrl[1].credits_in_init = 0;
        begin
            serial_list_t list;
            int           received_before;
            received_before = ctrl[0].received;
            set_config(1, 3000, 200, 3);
            list = send(0, 3);
            wait_cycles(300);
            if (ctrl[0].received - received_before != 1)
                fail($sformatf("credit at the end of sqa_init: %0d commands sent on A, exactly 1 expected", ctrl[0].received - received_before));
            ctrl[0].buffer = 8;
            ctrl[0].credit_stall = 0;
            ctrl[0].init_credits += 8;
            wait_done(list, 3000, "after the credit boundary");
        end
        end_checks("reset_core");
    endtask

    // reg_rst_n alone in traffic, first access after it, and in each cycle of a transfer (R9)
    task automatic test_reset_reg();
        logic [31:0] value;
        int          id;
        start_bench();
        nexus_default(32);
        traffic_defaults();
        ctrl[0].cpl_delay_min = 400;
        ctrl[0].cpl_delay_max = 1400;
        ctrl[1].cpl_delay_min = 400;
        ctrl[1].cpl_delay_max = 1400;
        set_config(1, 3000, 500, 1);
        reg_write(REG_CONTROL, 32'h5);
        host.limit = -1;
        host.run = 1;
        wait_cycles(1200);
        if (model.in_flight < 200)
            fail($sformatf("reset_reg: only %0d commands in flight", model.in_flight));

        // reset with a read in flight, then a read from the first cycle after
        id = axi_post(0, 1, 0, 0, REG_ID, 0, 0, 0);
        wait_cycles(2);
        reg_low_edges = 8;
        while (reg_rst_n)
            @(posedge clk);
        id = axi_post(0, 1, 0, 0, REG_TIMEOUT, 0, 0, 0);
        axi_wait_for(id);
        if (axi_result_rdata[id] != 3000)
            fail($sformatf("first read after reg_rst_n: TIMEOUT %0d, expected 3000", axi_result_rdata[id]));
        reg_expect(REG_CONTROL, 32'h5, "after reg_rst_n: CONTROL");
        reg_expect(REG_PRESCALE, 32'h1, "after reg_rst_n: PRESCALE");
        reg_expect(REG_MAX_RETRY, 32'h1, "after reg_rst_n: MAX_RETRY");
        reg_expect(REG_DRAIN, 500, "after reg_rst_n: DRAIN");
        wait_cycles(1500);

        // reg_rst_n in each reg_clk cycle of a write and of a read
        for (int offset = 0; offset < 20; offset++) begin
            logic [31:0] write_value;
            int          t_reset;
            write_value = 3001 + offset;
            id = axi_post(1, 0, REG_TIMEOUT, write_value, 0, 0, 0, 0);
            repeat (offset) @(posedge reg_clk);
            t_reset = cycle;
            reg_reset(8);
            axi_wait_for(id);
            reg_read(REG_TIMEOUT, value);
            if (!axi_result_aborted[id] && value != write_value)
                fail($sformatf("TIMEOUT %0d after a write answered before reg_rst_n, expected %0d", value, write_value));
            else if (value != write_value && value != 3000 + offset)
                fail($sformatf("TIMEOUT %0d after reg_rst_n in cycle %0d of its write", value, offset));
            reg_write(REG_TIMEOUT, 3001 + offset);

            id = axi_post(0, 1, 0, 0, REG_ID, 0, 0, 0);
            repeat (offset) @(posedge reg_clk);
            reg_reset(8);
            axi_wait_for(id);
            if (!axi_result_aborted[id] && axi_result_rdata[id] != ID_VALUE)
                fail($sformatf("ID read answered around reg_rst_n gave %h", axi_result_rdata[id]));
            reg_expect(REG_ID, ID_VALUE, "after reg_rst_n in a read");
        end
        reg_write(REG_TIMEOUT, 3000);
        reg_expect(REG_CONTROL, 32'h5, "after the reg_rst_n sweep: CONTROL");
        host.run = 0;
        end_checks("reset_reg");
        test_mode_reg_reset();
    endtask

    // In test mode the register side takes its reset straight from the pin, so a pulse of one
    // reg_clk edge clears a waiting response and the readies come back at the next edge.
    task automatic test_mode_reg_reset();
        int id;
        int start;
        judge = 0;
        @(negedge clk);
        test_mode = 1'b1;
        repeat (4) @(posedge reg_clk);

        id = axi_post(0, 1, 0, 0, REG_TIMEOUT, 0, 0, 1000);
        start = cycle;
        while (!axi_rvalid && cycle - start < 200)
            @(posedge reg_clk);
        if (!axi_rvalid)
            fail("test mode: no read response before reg_rst_n");
        reg_reset(1);
        axi_wait_for(id);
        repeat (2) @(posedge reg_clk);

        @(negedge clk);
        test_mode = 1'b0;
        both_reset(8, 8);
    endtask

    // both resets together, from a random start and in traffic
    task automatic test_reset_both();
        int garbage_cycles;
        int id;
        garbage_cycles = 30 + int'($urandom % 300);
        garbage = 1;
        axi_garbage = 1;
        wait_cycles(garbage_cycles);
        @(negedge clk);
        garbage = 0;
        axi_garbage = 0;
        set_path('1);

        // the first accesses wait at the ports through the reset
        ctrl[0].inject(16'($urandom), -1, 0, 1);
        judge_pending = 1;
        both_reset(8, 8);
        last_progress = cycle;
        id = axi_post(0, 1, 0, 0, REG_ID, 0, 0, 0);
        axi_wait_for(id);
        if (axi_result_rdata[id] != ID_VALUE)
            fail($sformatf("ID after both resets: %h", axi_result_rdata[id]));
        nexus_default(32);
        traffic_defaults();
        set_config(1, 3000, 200, 3);
        host.limit = 200;
        host.run = 1;
        wait_quiet(20000, "after the first reset");
        check_drops("after the first reset");

        // both in traffic, one with an AXI write in flight
        for (int round = 0; round < 3; round++) begin
            host.limit = -1;
            host.run = 1;
            wait_cycles(300 + int'($urandom % 300));
            id = axi_post(1, 0, REG_NEXUS + 13'h100, $urandom, 0, 0, 0, 0);
            wait_cycles(int'($urandom % 12));
            both_reset(round == 2 ? 16 : 8, 8);
            axi_wait_for(id);
            nexus_write(32, $urandom, nexus_fields(5, 0, 0, 0, 1));
            reg_expect(REG_CONTROL, 32'h7, "after both resets: CONTROL");
            set_config(1, 3000, 200, 3);
            wait_cycles(400);
            host.run = 0;
            wait_quiet(20000, "after both resets");
            check_drops("after both resets");
        end
        end_checks("reset_both");
    endtask

    // register map, access rules and the whole nexus table
    task automatic test_regs();
        logic [31:0] value;
        int          id;
        int          read_id;
        logic [31:0] lo [512];
        logic [14:0] hi [512];
        start_bench();

        // reset values
        reg_expect(REG_ID, ID_VALUE, "ID");
        reg_expect(REG_CONTROL, 32'h7, "CONTROL reset");
        reg_expect(REG_TIMEOUT, 32'h400, "TIMEOUT reset");
        reg_expect(REG_DRAIN, 32'h1000, "DRAIN reset");
        reg_expect(REG_PRESCALE, 32'hF, "PRESCALE reset");
        reg_expect(REG_MAX_RETRY, 32'h3, "MAX_RETRY reset");
        reg_expect(REG_DROPS_A, 0, "DROPS_A reset");
        reg_expect(REG_DROPS_B, 0, "DROPS_B reset");
        reg_expect(REG_MBIST, 0, "MBIST reset");
        reg_expect(REG_MBIST_MAP, 0, "MBIST_MAP reset");
        reg_expect(REG_BUSY_COUNT, 0, "BUSY_COUNT reset");

        // read and write back every field
        for (int i = 0; i < 8; i++) begin
            logic [31:0] v;
            v = $urandom;
            reg_write(REG_TIMEOUT, v);
            reg_read(REG_TIMEOUT, value);
            if (value != 32'(v[15:0]))
                fail($sformatf("TIMEOUT wrote %h read %h", v, value));
            reg_write(REG_DRAIN, v);
            reg_read(REG_DRAIN, value);
            if (value != 32'(v[15:0]))
                fail($sformatf("DRAIN wrote %h read %h", v, value));
            reg_write(REG_PRESCALE, v);
            reg_read(REG_PRESCALE, value);
            if (value != 32'(v[15:0]))
                fail($sformatf("PRESCALE wrote %h read %h", v, value));
            reg_write(REG_MAX_RETRY, v);
            reg_read(REG_MAX_RETRY, value);
            if (value != 32'(v[1:0]))
                fail($sformatf("MAX_RETRY wrote %h read %h", v, value));
            reg_write(REG_CONTROL, v);
            reg_read(REG_CONTROL, value);
            if (value != 32'(v[2:0]))
                fail($sformatf("CONTROL wrote %h read %h", v, value));
        end
        reg_write(REG_CONTROL, 32'h7);

        // read-only and unmapped addresses
        reg_write(REG_ID, 32'h0);
        reg_expect(REG_ID, ID_VALUE, "ID after a write");
        reg_write(REG_DROPS_A, 32'h55);
        reg_expect(REG_DROPS_A, 0, "DROPS_A after a write");
        reg_write(REG_BUSY_COUNT, 32'h55);
        reg_expect(REG_BUSY_COUNT, 0, "BUSY_COUNT after a write");
        for (int i = 0; i < 5; i++) begin
            logic [12:0] addr;
            addr = (i == 0) ? 13'h02C : (i == 1) ? 13'h030 : (i == 2) ? 13'h100 : (i == 3) ? 13'h800 : 13'hFFC;
            reg_write(addr, $urandom);
            reg_expect(addr, 0, "unmapped address");
        end

        // strobes are ignored: a write with no strobe still writes the word
        id = axi_post(1, 0, REG_TIMEOUT, 32'h1234, 0, 0, 0, 0);
        axi_queue[axi_queue.size() - 1].wstrb = 4'h0;
        axi_wait_for(id);
        reg_expect(REG_TIMEOUT, 32'h1234, "write without strobes");

        // address and data in either order, slow response ready
        id = axi_post(1, 0, REG_DRAIN, 32'h0BCD, 0, 6, 0, 0);
        axi_wait_for(id);
        reg_expect(REG_DRAIN, 32'h0BCD, "data after address");
        id = axi_post(1, 0, REG_DRAIN, 32'h0EF0, 0, 0, 5, 0);
        axi_wait_for(id);
        reg_expect(REG_DRAIN, 32'h0EF0, "address after data");
        id = axi_post(1, 0, REG_DRAIN, 32'h0123, 0, 0, 0, 7);
        axi_wait_for(id);
        read_id = axi_post(0, 1, 0, 0, REG_DRAIN, 0, 0, 9);
        axi_wait_for(read_id);
        if (axi_result_rdata[read_id] != 32'h0123)
            fail($sformatf("DRAIN with slow ready reads %h", axi_result_rdata[read_id]));

        // a read and a write in the same cycle: the read goes first
        id = axi_post(1, 1, REG_TIMEOUT, 32'h0777, REG_TIMEOUT, 0, 0, 0);
        axi_wait_for(id);
        if (axi_result_rdata[id] != 32'h1234)
            fail($sformatf("read beside a write returned %h, the old value 1234 was expected", axi_result_rdata[id]));
        reg_expect(REG_TIMEOUT, 32'h0777, "write beside a read");

        // the whole nexus table
        for (int n = 0; n < 512; n++) begin
            lo[n] = $urandom;
            hi[n] = 15'($urandom);
            nexus_write(n, lo[n], hi[n]);
        end
        for (int n = 0; n < 512; n++) begin
            reg_expect(REG_NEXUS + 13'(8 * n), lo[n], $sformatf("NEXUS[%0d].LO", n));
            reg_expect(REG_NEXUS + 13'(8 * n + 4), {17'b0, hi[n]}, $sformatf("NEXUS[%0d].HI", n));
        end

        // address bits 1:0 are ignored
        reg_write(REG_TIMEOUT + 13'h3, 32'h0321);
        reg_expect(REG_TIMEOUT + 13'h1, 32'h0321, "TIMEOUT through address bits 1:0");
        reg_write(REG_NEXUS + 13'(8 * 7 + 2), 32'h0BADF00D);
        reg_write(REG_NEXUS + 13'(8 * 7 + 7), {17'b0, 15'h1234});
        reg_expect(REG_NEXUS + 13'(8 * 7 + 1), 32'h0BADF00D, "NEXUS[7].LO through address bits 1:0");
        reg_expect(REG_NEXUS + 13'(8 * 7 + 4), 32'h1234, "NEXUS[7].HI");
        nexus_lo[7] = 32'h0BADF00D;
        nexus_hi[7] = 15'h1234;
        lo[7] = 32'h0BADF00D;
        hi[7] = 15'h1234;

        // HI takes whatever LO was staged last
        reg_write(REG_NEXUS + 13'(8 * 3), 32'hCAFE0003);
        reg_write(REG_NEXUS + 13'(8 * 9 + 4), {17'b0, 15'h4321});
        reg_expect(REG_NEXUS + 13'(8 * 9), 32'hCAFE0003, "staged LO on another entry");
        reg_expect(REG_NEXUS + 13'(8 * 3), lo[3], "entry of the LO write unchanged");
        reg_expect(REG_NEXUS + 13'(8 * 9 + 4), 32'h4321, "HI after staged LO");
        nexus_default(2);

        // with the ingress disabled no beat is taken
        reg_write(REG_CONTROL, 32'h6);
        begin
            serial_list_t list;
            list = send(0, 2);
            wait_cycles(100);
            if (model.commands[list[0]].t_beat0 != NEVER)
                fail("ingress disabled: a command beat was taken");
            reg_write(REG_CONTROL, 32'h7);
            wait_done(list, 2000, "ingress enabled again");
        end

        host.nexus_pool.delete();
        host.nexus_pool.push_back(0);
        host.nexus_pool.push_back(1);
        host.limit = host.sent + 40;
        host.run = 1;
        end_checks("regs");
    endtask

    // random mix against the reference model
    task automatic test_random();
        int          length;
        int          start;
        start_bench();
        for (int n = 0; n < 64; n++) begin
            int alua_a;
            int alua_b;
            alua_a = ($urandom % 8 == 0) ? 2 : int'($urandom % 2);
            alua_b = ($urandom % 8 == 0) ? 15 : int'($urandom % 2);
            nexus_write(n, $urandom, nexus_fields(n % 24, alua_a, alua_b, int'($urandom % 2), 1));
        end
        traffic_defaults();
        host.nexus_pool.delete();
        for (int n = 0; n < 64; n++)
            host.nexus_pool.push_back(n);
        set_config(1, 600, 1000, 1 + int'($urandom % 3));
        for (int side = 0; side < 2; side++) begin
            ctrl[side].cpl_delay_min = 10;
            ctrl[side].cpl_delay_max = 500;
            ctrl[side].percent_duplicate = 5;
            ctrl[side].percent_lost = 2;
            ctrl[side].percent_late = 3;
            ctrl[side].late_delay = 1800;
            ctrl[side].percent_valid_gap = 10;
        end
        host.percent_beat_gap = 10;
        host.percent_idle = 15;
        host.max_in_flight = 300;
        host.limit = -1;
        host.run = 1;
        length = 30000;
        start = cycle;
        while (cycle - start < length) begin
            int choice;
            wait_cycles(100 + int'($urandom % 300));
            choice = int'($urandom % 10);
            case (choice)
                0, 1: path_drive(int'($urandom % 2), int'($urandom % 24), 1'($urandom % 4 != 0));
                2: nexus_alua(int'($urandom % 64), int'($urandom % 3), int'($urandom % 3));
                3: begin
                    hs_mode = 1;
                    hs_percent = 30 + int'($urandom % 60);
                end
                4: hs_mode = 0;
                5: ctrl[$urandom % 2].credit_stall = 1;
                6: begin
                    ctrl[0].credit_stall = 0;
                    ctrl[1].credit_stall = 0;
                end
                7: reg_write(REG_CONTROL, ($urandom % 4 == 0) ? 32'h3 + 32'($urandom % 2) * 2 : 32'h7);
                default: ;
            endcase
        end

        // heal everything and let the log drain
        host.run = 0;
        reg_write(REG_CONTROL, 32'h7);
        set_path('1);
        for (int n = 0; n < 64; n++)
            nexus_alua(n, 0, 0);
        hs_mode = 0;
        for (int side = 0; side < 2; side++) begin
            ctrl[side].credit_stall = 0;
            ctrl[side].percent_lost = 0;
            ctrl[side].percent_late = 0;
        end
        end_checks("random");
        $display("random: %0d commands, %0d reissues seen, %0d retry errors, %0d hold errors",
                 model.accepted_total, model.reissues_seen, model.error_total[0], model.error_total[1]);
    endtask

    // Second review cases
    // Each task below is one case of the second review of the plan, called from the run that the
    // design review table names for it.

    // Side x stops returning credits and uses up those it gave, with commands that complete
    // normally, so that nothing it holds can time out.
    task automatic use_up_credits(int side, int n);
        ctrl[side].credit_stall = 1;
        wait_cycles(10);
        while (ctrl[side].commands_taken < ctrl[side].credits_given) begin
            serial_list_t one;
            int           taken_before;
            taken_before = ctrl[side].commands_taken;
            one = send(n, 1);
            while (ctrl[side].commands_taken == taken_before)
                @(posedge clk);
            wait_cycles(4);
        end
    endtask

    // Commands on nexus 0 complete at once, and round robin takes every free slot of half 0 in
    // one pass of 450. The slots of half 0 that no command of the pass took are returned.
    task automatic half0_pass(string what, ref int missing [$]);
        serial_list_t list;
        bit           taken [LOG_DEPTH / 2];
        list = send(0, 450);
        wait_done(list, 20000, what);
        foreach (list[i])
            if (slot_of(list[i]) >= 0 && slot_of(list[i]) < LOG_DEPTH / 2)
                taken[slot_of(list[i])] = 1;
        missing.delete();
        for (int s = 0; s < LOG_DEPTH / 2; s++)
            if (!taken[s])
                missing.push_back(s);
    endtask

    function automatic string slot_text(int slots [$]);
        string text;
        text = "";
        foreach (slots[i])
            text = {text, (i > 0) ? " " : "", $sformatf("%0d", slots[i])};
        return (slots.size() == 0) ? "none" : text;
    endfunction

    task automatic expect_missing(int slots [$], int expect_slots [$], string what);
        bit same;
        same = slots.size() == expect_slots.size();
        foreach (expect_slots[i])
            if (!(expect_slots[i] inside {slots}))
                same = 0;
        if (!same)
            fail($sformatf("%s: a pass of half 0 left slots %s out, expected %s", what, slot_text(slots), slot_text(expect_slots)));
    endtask

    // Case 1: an error status ends a command while copies of it are still at a controller or in an
    // issue queue. The slot stays out of use until they are back or DRAIN has passed, and a very
    // late copy is a drop even when the slot carries a new command.
    task automatic failover_error_copies();
        serial_list_t x;
        serial_list_t fill;
        int           missing [$];
        int           none [$];
        int           s;
        int           s0;
        int           s1;
        int           t_error;
        int           drain_cycles;
        host_command  c;

        wait_quiet(20000, "case 1 start");
        wait_drains(80000, "case 1 start");

        // SC 02h from HELD while A holds the copy: B is standby, then path A is lost
        drain_cycles = 8000;
        set_config(0, 600, drain_cycles, 3);
        nexus_alua(6, 0, 2);
        x = send(6, 2);
        set_policy(0, x, POLICY_HOLD);
        wait_all_received(x, 0, 2000, "case 1 hold error");
        path_drive(0, 6, 0);
        wait_done(x, 600 + 4 * model.scan_pass_cycles(), "case 1 hold error");
        expect_outcome(x, 1, 0, 8'h02, "case 1 hold error");
        s0 = slot_of(x[0]);
        s1 = slot_of(x[1]);
        t_error = model.commands[x[1]].t_status;
        path_drive(0, 6, 1);
        nexus_alua(6, 0, 0);
        half0_pass("case 1 hold error, copies at A", missing);
        expect_missing(missing, '{s0, s1}, "case 1 hold error, both copies at A");
        wait_quiet(3000, "case 1 hold error");
        check_busy(2, "case 1 hold error, both copies at A");

        // the first copy comes back late and frees its slot; the second is still owed
        ctrl[0].release_command(x[0]);
        wait_cycles(60);
        check_drops("case 1 hold error, late copy");
        check_busy(1, "case 1 hold error, one copy back");
        half0_pass("case 1 hold error, one copy back", missing);
        expect_missing(missing, '{s1}, "case 1 hold error, one copy back");
        if (cycle - t_error >= drain_cycles - 200)
            fail($sformatf("case 1: the checks before DRAIN ran until %0d cycles after the error", cycle - t_error));

        // the second copy never comes back, so its slot returns only after DRAIN
        while (cycle - t_error < drain_cycles - 120)
            @(posedge clk);
        check_busy(1, "case 1 hold error, just before DRAIN");
        while (cycle - t_error < drain_cycles + 8 * LOG_DEPTH + 64)
            @(posedge clk);
        check_busy(0, "case 1 hold error, after DRAIN");

        // a new command holds the slot when the old copy finally returns
        reg_write(REG_TIMEOUT, 16'hF000);
        fill = send(0, LOG_DEPTH / 2);
        set_policy(0, fill, POLICY_HOLD);
        wait_all_received(fill, 0, 4000, "case 1 hold error, half 0 filled");
        c = null;
        foreach (fill[i])
            if (slot_of(fill[i]) == s1)
                c = model.commands[fill[i]];
        if (c == null) begin
            fail($sformatf("case 1: no command took slot %0d after DRAIN with half 0 free", s1));
        end else begin
            ctrl[0].release_command(x[1]);
            wait_cycles(60);
            if (c.done)
                fail($sformatf("case 1: the copy {%0d, %0d} of an ended command finished command %0d on its slot",
                    model.commands[x[1]].gen_last, s1, c.serial));
            check_drops("case 1 hold error, very late copy");
        end
        ctrl[0].release_held();
        wait_done(fill, 4000, "case 1 hold error, half 0 released");
        wait_quiet(3000, "case 1 hold error");

        // retry limit at MAX_RETRY 3 with all four copies held, returned one by one
        set_config(0, 600, 16'hF000, 3);
        x = send(0, 1);
        set_policy(0, x, POLICY_HOLD);
        set_policy(1, x, POLICY_HOLD);
        wait_done(x, 5 * 600 + 6 * model.scan_pass_cycles(), "case 1 retry limit");
        expect_outcome(x, 2, 2, 8'h00, "case 1 retry limit");
        c = model.commands[x[0]];
        s = c.slot;
        if (6'(c.gen_last - c.gen_first) != 6'd3)
            fail($sformatf("case 1 retry limit: copies at generations %0d to %0d, four expected", c.gen_first, c.gen_last));
        for (int k = 0; k < 4; k++) begin
            int copy;
            copy = (k == 0) ? 2 : (k == 1) ? 0 : (k == 2) ? 3 : 1;
            half0_pass($sformatf("case 1 retry limit, %0d copies out", 4 - k), missing);
            expect_missing(missing, '{s}, $sformatf("case 1 retry limit, %0d of four copies out", 4 - k));
            wait_quiet(3000, "case 1 retry limit");
            check_busy(1, $sformatf("case 1 retry limit, %0d of four copies out", 4 - k));
            ctrl[copy % 2].release_copy(x[0], 6'(c.gen_first + copy));
            wait_cycles(60);
            check_drops($sformatf("case 1 retry limit, copy %0d back", copy));
        end
        check_busy(0, "case 1 retry limit, all copies back");
        half0_pass("case 1 retry limit, all copies back", missing);
        expect_missing(missing, none, "case 1 retry limit, all copies back");

        // retry limit with the fourth copy queued on B without credits: the error cancels it
        drain_cycles = 3000;
        set_config(0, 600, drain_cycles, 3);
        x = send(0, 1);
        set_policy(0, x, POLICY_HOLD);
        set_policy(1, x, POLICY_HOLD);
        while (model.commands[x[0]].copies_side[1] == 0)
            @(posedge clk);
        use_up_credits(1, 1);
        wait_done(x, 5 * 600 + 6 * model.scan_pass_cycles(), "case 1 queued copy at the retry limit");
        expect_outcome(x, 2, 1, 8'h00, "case 1 queued copy at the retry limit");
        c = model.commands[x[0]];
        s = c.slot;
        t_error = c.t_status;
        model.lost[s][6'(c.gen_last + 1)] = 1'b1;
        ctrl[0].release_command(x[0]);
        ctrl[1].release_command(x[0]);
        wait_cycles(60);
        check_drops("case 1 queued copy, sent copies back");
        check_busy(1, "case 1 queued copy, sent copies back");
        half0_pass("case 1 queued copy, sent copies back", missing);
        expect_missing(missing, '{s}, "case 1 queued copy, sent copies back");
        if (cycle - t_error >= drain_cycles - 1)
            fail($sformatf("case 1 queued copy: the pass ended %0d cycles after the error, after DRAIN", cycle - t_error));
        ctrl[1].credit_stall = 0;
        wait_cycles(300);
        if (c.copies_side[1] != 1)
            fail($sformatf("case 1 queued copy: the cancelled copy of command %0d left on B", c.serial));
        while (cycle - t_error < drain_cycles + 8 * LOG_DEPTH + 64)
            @(posedge clk);
        check_busy(0, "case 1 queued copy, after DRAIN");
        half0_pass("case 1 queued copy, after DRAIN", missing);
        expect_missing(missing, none, "case 1 queued copy, after DRAIN");

        // SC 02h with the only copy still queued on A: the command never leaves, the slot drains
        use_up_credits(0, 0);
        x = send(4, 1);
        wait_cycles(100);
        path_drive(0, 4, 0);
        path_drive(1, 4, 0);
        wait_done(x, 600 + 4 * model.scan_pass_cycles(), "case 1 queued copy held");
        expect_outcome(x, 0, 0, 8'h02, "case 1 queued copy held");
        t_error = model.commands[x[0]].t_status;
        path_drive(0, 4, 1);
        path_drive(1, 4, 1);
        ctrl[0].credit_stall = 0;
        wait_cycles(300);
        if (model.commands[x[0]].copies != 0)
            fail("case 1 queued copy held: the cancelled copy left on A after credits returned");
        check_busy(1, "case 1 queued copy held, draining");
        half0_pass("case 1 queued copy held, draining", missing);
        if (missing.size() != 1)
            fail($sformatf("case 1 queued copy held: a pass of half 0 left slots %s out, exactly one expected", slot_text(missing)));
        if (cycle - t_error >= drain_cycles - 1)
            fail($sformatf("case 1 queued copy held: the pass ended %0d cycles after the error, after DRAIN", cycle - t_error));
        while (cycle - t_error < drain_cycles + 8 * LOG_DEPTH + 64)
            @(posedge clk);
        check_busy(0, "case 1 queued copy held, after DRAIN");
        half0_pass("case 1 queued copy held, after DRAIN", missing);
        expect_missing(missing, none, "case 1 queued copy held, after DRAIN");
        check_drops("case 1");
    endtask

    // BUSY_COUNT polled until it reaches a value, which it must do within a limit
    task automatic wait_busy(int expect_count, int limit, string what);
        logic [31:0] value;
        int          start;
        start = cycle;
        do begin
            wait_cycles(100);
            reg_read(REG_BUSY_COUNT, value);
        end while (int'(value) != expect_count && cycle - start < limit);
        if (int'(value) != expect_count)
            fail($sformatf("%s: BUSY_COUNT %0d after %0d cycles, expected %0d", what, value, cycle - start, expect_count));
    endtask

    // Case 2: 100 slots fail over from A to B while B's queue is full because B returns no credits.
    // The sequencer leaves each slot it cannot queue as it is and goes on, so timeouts, holds and
    // drains elsewhere still work. In round 0 B's credits return, in round 1 path A does.
    task automatic backpressure_full_queue_failover();
        localparam int TIMEOUT_CYCLES = 3000;
        localparam int DRAIN_CYCLES = 1500;
        localparam int WINDOW = 8 * LOG_DEPTH;
        for (int round = 0; round < 2; round++) begin
            serial_list_t list;
            serial_list_t hold_probe;
            serial_list_t timeout_probe;
            serial_list_t drain_probe;
            int           received_b;
            int           t_loss;
            int           t_probe;
            int           moved;
            string        what;
            what = $sformatf("case 2 round %0d", round);
            wait_quiet(20000, {what, " start"});
            wait_drains(20000, {what, " start"});
            set_config(0, TIMEOUT_CYCLES, DRAIN_CYCLES, 3);

            // 100 commands on A that A keeps, then B out of credits
            list = send(2, 100);
            set_policy(0, list, POLICY_HOLD);
            if (round == 1)
                foreach (list[i])
                    ctrl[0].policy_copies[list[i]] = 1;
            wait_all_received(list, 0, 3000, what);
            use_up_credits(1, 1);
            received_b = ctrl[1].received;

            // probes: a hold from allocation, a timeout reissued on the own side, and a held copy
            // that ends in SC 02h and drains
            t_probe = cycle;
            path_drive(0, 9, 0);
            path_drive(1, 9, 0);
            path_drive(1, 6, 0);
            hold_probe = send(9, 2);
            timeout_probe = send(6, 2);
            set_policy(0, timeout_probe, POLICY_HOLD);
            foreach (timeout_probe[i])
                ctrl[0].policy_copies[timeout_probe[i]] = 1;
            drain_probe = send(4, 1);
            set_policy(0, drain_probe, POLICY_HOLD);
            wait_all_received(drain_probe, 0, 2000, what);
            path_drive(0, 4, 0);
            path_drive(1, 4, 0);

            // path A of drive 2 is lost: B's queue fills, the rest stay where they are
            t_loss = cycle;
            path_drive(0, 2, 0);
            wait_done(hold_probe, TIMEOUT_CYCLES + 2 * WINDOW, {what, ", hold probe"});
            wait_done(timeout_probe, TIMEOUT_CYCLES + 2 * WINDOW, {what, ", timeout probe"});
            wait_done(drain_probe, TIMEOUT_CYCLES + 3 * WINDOW, {what, ", drain probe"});
            expect_outcome(hold_probe, 0, 0, 8'h02, {what, ", hold probe"});
            expect_outcome(timeout_probe, 2, 0, -1, {what, ", timeout probe"});
            expect_outcome(drain_probe, 1, 0, 8'h02, {what, ", drain probe"});
            foreach (timeout_probe[i])
                if (model.commands[timeout_probe[i]].t_copies.size() > 1 &&
                    model.commands[timeout_probe[i]].t_copies[1] - t_probe > TIMEOUT_CYCLES + WINDOW + 200)
                    fail($sformatf("%s: timeout probe %0d reissued %0d cycles after its allocation", what, timeout_probe[i],
                        model.commands[timeout_probe[i]].t_copies[1] - t_probe));

            // every probe slot is free once its drain is over, and only the 100 stay busy
            wait_busy(100, DRAIN_CYCLES + 2 * WINDOW, {what, ", probes drained"});
            if (!none_done(list))
                fail($sformatf("%s: a command ended while queue B was full", what));
            if (ctrl[1].received != received_b)
                fail($sformatf("%s: %0d commands sent on B without credits", what, ctrl[1].received - received_b));
            if (cycle - t_loss < TIMEOUT_CYCLES + 1000)
                fail($sformatf("%s: only %0d cycles with queue B full, a timeout and a scan expected", what, cycle - t_loss));
            path_drive(0, 9, 1);
            path_drive(1, 9, 1);
            path_drive(1, 6, 1);
            path_drive(0, 4, 1);
            path_drive(1, 4, 1);

            if (round == 0) begin
                // B's credits return: every command moves to B and completes there once. A slot
                // queued on B since the loss is past its timeout, so the scan may send it on B a
                // second time before its queued copy has left.
                ctrl[1].credit_stall = 0;
                wait_done(list, 6 * WINDOW, what);
                expect_outcome(list, 1, -1, -1, what);
                foreach (list[i])
                    if (model.commands[list[i]].copies_side[1] == 0)
                        fail($sformatf("%s: command %0d completed without a copy on B", what, list[i]));
                path_drive(0, 2, 1);
                ctrl[0].release_held();
            end else begin
                // path A returns first: A's copies hit, or, for the slots already queued on B, are
                // dropped, and those time out on B and move back to A; no copy leaves on B
                path_drive(0, 2, 1);
                ctrl[0].release_held();
                wait_done(list, TIMEOUT_CYCLES + 3 * WINDOW, what);
                expect_outcome(list, -1, 0, -1, what);
                moved = 0;
                foreach (list[i])
                    if (model.commands[list[i]].copies_side[0] == 2)
                        moved++;
                if (moved == 0)
                    fail($sformatf("%s: no command was queued on B and moved back", what));
                ctrl[1].credit_stall = 0;
                wait_cycles(300);
                foreach (list[i])
                    if (model.commands[list[i]].copies_side[1] != 0)
                        fail($sformatf("%s: cancelled copy of command %0d left on B", what, list[i]));
                $display("%s: %0d of 100 commands were queued on B and moved back to A", what, moved);
            end
            wait_quiet(20000, what);
            check_drops(what);
            check_busy_model(what);
        end
    endtask

    // Case 3: beat 1 comes up to 20 cycles after beat 0 into an idle block with credits. The copy
    // must carry the new command's bytes 32 to 63, not those of the slot's previous command.
    task automatic backpressure_beat_gap_slot();
        int gaps [6] = '{1, 2, 5, 12, 20, 20};
        wait_quiet(20000, "case 3 start");
        foreach (gaps[k])
            for (int side = 0; side < 2; side++) begin
                host_command c;
                host_command previous;
                serial_list_t one;
                c = host.push(side);
                c.beat_gap = gaps[k];
                one.push_back(c.serial);
                wait_done(one, 2000, "case 3");
                if (c.copies == 0) begin
                    fail($sformatf("case 3: command %0d was never sent", c.serial));
                    continue;
                end
                if (c.t_beat1 - c.t_beat0 != gaps[k] + 1)
                    fail($sformatf("case 3: beats of command %0d taken %0d cycles apart, gap of %0d intended", c.serial,
                        c.t_beat1 - c.t_beat0, gaps[k]));
                previous = null;
                for (int i = c.serial - 1; i >= 0 && previous == null; i--)
                    if (model.commands[i].slot == c.slot && model.commands[i].copies > 0)
                        previous = model.commands[i];
                if (previous == null)
                    fail($sformatf("case 3: slot %0d of command %0d had no earlier command", c.slot, c.serial));
                else if (previous.sqe[511:320] == c.sqe[511:320])
                    fail($sformatf("case 3: commands %0d and %0d on slot %0d have the same dwords 10 to 15", previous.serial, c.serial, c.slot));
                else if (c.first_beat1 == previous.sqe[511:256])
                    fail($sformatf("case 3: command %0d left with bytes 32 to 63 of command %0d, the previous one on slot %0d",
                        c.serial, previous.serial, c.slot));
                if (c.first_beat1 != c.sqe[511:256])
                    fail($sformatf("case 3: command %0d left with bytes 32 to 63 that are not its own", c.serial));
                if (c.t_first_copy - c.t_beat1 < 1)
                    fail($sformatf("case 3: command %0d left %0d cycles after its beat 1", c.serial, c.t_first_copy - c.t_beat1));
            end
        wait_quiet(3000, "case 3");
    endtask

    // Case 6: controller A is out of service and the log is empty. 600 commands go to B before any
    // completes, more than B's half holds, so the rest take slots of half 0 without a stall.
    task automatic backpressure_one_controller();
        serial_list_t list;
        int           in_half0;
        real          rate;
        wait_quiet(20000, "case 6 on B start");
        wait_drains(20000, "case 6 on B start");
        check_busy(0, "case 6 on B, log empty");
        reg_write(REG_CONTROL, 32'h5);
        hc_stall_cycles = 0;
        hc_stall_longest = 0;
        hc_stall_run = 0;
        hc_watch = 1;
        for (int i = 0; i < 600; i++) begin
            host_command c;
            c = host.push(i % 8);
            list.push_back(c.serial);
        end
        set_policy(1, list, POLICY_HOLD);
        wait_all_received(list, 1, 6000, "case 6 on B");
        hc_watch = 0;
        rate = real'(model.commands[list[599]].t_beat1 - model.commands[list[0]].t_beat1) / 599.0;
        in_half0 = 0;
        foreach (list[i])
            if (slot_of(list[i]) < 512)
                in_half0++;
        $display("case 6 on B: %0.3f cycles per command, %0d commands in half 0, hc_ready low in %0d cycles (longest %0d)",
                 rate, in_half0, hc_stall_cycles, hc_stall_longest);
        if (in_half0 < 600 - LOG_DEPTH / 2)
            fail($sformatf("case 6 on B: %0d commands in half 0, at least %0d expected", in_half0, 600 - LOG_DEPTH / 2));
        if (hc_stall_cycles > 0)
            fail($sformatf("case 6 on B: hc_ready low in %0d cycles (longest %0d) with a beat waiting and slots free",
                hc_stall_cycles, hc_stall_longest));
        if (rate > 2.0)
            fail($sformatf("case 6 on B: %0.3f cycles per command, 2.0 specified", rate));
        wait_cycles(20);
        check_busy(600, "case 6 on B, all held");
        ctrl[1].release_held();
        wait_done(list, 6000, "case 6 on B");
        expect_outcome(list, 0, 1, -1, "case 6 on B");
        reg_write(REG_CONTROL, 32'h7);
        wait_quiet(3000, "case 6 on B");
        check_drops("case 6 on B");
    endtask

    // Commands per cycle on A when its credits come back 40 cycles after each command, so that
    // the rate is set by the number of credits in the loop: 16 give about 2.8 cycles per command.
    task automatic credit_bound_rate(string what, output real rate);
        int received_start;
        int start_cycle;
        int start_count;
        ctrl[0].credit_delay_min = 40;
        ctrl[0].credit_delay_max = 40;
        host.nexus_pool.delete();
        host.nexus_pool.push_back(0);
        host.nexus_pool.push_back(2);
        received_start = ctrl[0].received;
        host.limit = host.sent + 400;
        host.run = 1;
        while (ctrl[0].received < received_start + 50)
            @(posedge clk);
        start_cycle = cycle;
        start_count = ctrl[0].received;
        while (ctrl[0].received < received_start + 350)
            @(posedge clk);
        rate = real'(cycle - start_cycle) / real'(ctrl[0].received - start_count);
        wait_quiet(20000, what);
        host.run = 0;
        traffic_defaults();
    endtask

    // With A's credits stalled and 40 commands for A waiting, exactly the credits that the block
    // holds go out.
    task automatic expect_credits(int credits, string what);
        serial_list_t list;
        int           received_before;
        while (ctrl[0].credit_due.size() > 0)
            @(posedge clk);
        ctrl[0].credit_stall = 1;
        received_before = ctrl[0].received;
        list = send(0, 40);
        set_policy(0, list, POLICY_HOLD);
        wait_cycles(400);
        if (ctrl[0].received - received_before != credits)
            fail($sformatf("%s: %0d commands sent on A with %0d credits granted", what, ctrl[0].received - received_before, credits));
        foreach (list[i])
            ctrl[0].policy[list[i]] = POLICY_NORMAL;
        ctrl[0].credit_stall = 0;
        ctrl[0].release_held();
        wait_done(list, 4000, what);
        wait_quiet(4000, what);
    endtask

    // Case 5: core reset alone while controller A, with 16 entries of buffer, holds 10 commands.
    // The link reset empties A, A grants its 16 entries afresh, pulses during sqa_init count for
    // nothing, old completions after the reset meet reused slots and are dropped, and three more
    // resets in traffic leave the credit loop as it was.
    task automatic reset_core_credits();
        serial_list_t old_a;
        serial_list_t list;
        serial_list_t fill;
        real          rate_before;
        real          rate_after;
        wait_quiet(20000, "case 5 start");
        ctrl[0].buffer = 16;
        ctrl[1].buffer = 16;
        core_reset(8);
        set_config(0, 16'hF000, 200, 3);
        if (ctrl[0].credits_given != 16 || ctrl[1].credits_given != 16)
            fail($sformatf("case 5: controllers granted %0d and %0d credits after the link reset, 16 each expected",
                ctrl[0].credits_given, ctrl[1].credits_given));
        credit_bound_rate("case 5 rate before", rate_before);
        expect_credits(16, "case 5 before the resets");

        // ten commands occupy A's buffer, six credits are left in the block
        while (ctrl[0].credit_due.size() > 0)
            @(posedge clk);
        ctrl[0].credit_stall = 1;
        old_a = send(0, 10);
        set_policy(0, old_a, POLICY_HOLD);
        wait_all_received(old_a, 0, 2000, "case 5 buffer occupied");
        ctrl[0].credits_in_init = 2;
        ctrl[1].credits_in_init = 2;
        core_reset(8);
        ctrl[0].credits_in_init = 0;
        ctrl[1].credits_in_init = 0;
        set_config(0, 16'hF000, 200, 3);
        if (ctrl[0].credits_given != 16)
            fail($sformatf("case 5: controller A granted %0d credits after the link reset, 16 expected", ctrl[0].credits_given));
        begin
            int received_before;
            received_before = ctrl[0].received;
            list = send(0, 40);
            set_policy(0, list, POLICY_HOLD);
            wait_cycles(400);
            if (ctrl[0].received - received_before != 16)
                fail($sformatf("case 5: %0d commands sent on A after the core reset, A granted 16", ctrl[0].received - received_before));
        end

        // A's commands fill half 0 again after the reset, so every old slot carries a new command
        // when the old completions arrive. Allocations that wait for queue A fall back to half 1,
        // so commands are added until every old slot has been taken.
        ctrl[0].credit_stall = 0;
        wait_all_received(list, 0, 4000, "case 5 after the reset");
        fill.delete();
        forever begin
            int taken_again;
            taken_again = 0;
            foreach (old_a[i]) begin
                bit reused;
                reused = 0;
                foreach (list[k])
                    if (slot_of(list[k]) == slot_of(old_a[i]))
                        reused = 1;
                foreach (fill[k])
                    if (slot_of(fill[k]) == slot_of(old_a[i]))
                        reused = 1;
                taken_again += reused;
            end
            if (taken_again == old_a.size())
                break;
            if (fill.size() >= LOG_DEPTH - 80) begin
                fail($sformatf("case 5: only %0d of the old slots taken again by %0d commands", taken_again, fill.size() + list.size()));
                break;
            end
            begin
                serial_list_t more;
                more = send(0, 40);
                set_policy(0, more, POLICY_HOLD);
                wait_all_received(more, 0, 4000, "case 5 half 0 filled");
                foreach (more[k])
                    fill.push_back(more[k]);
            end
        end
        foreach (old_a[i])
            ctrl[0].inject(ctrl[0].cid_of[old_a[i]], old_a[i], 2 * i, 0);
        wait_cycles(100);
        if (!none_done(list) || !none_done(fill))
            fail("case 5: an old completion ended a command that reused its slot");
        check_drops("case 5 old completions");
        ctrl[0].release_held();
        wait_done(list, 4000, "case 5 half 0 released");
        wait_done(fill, 4000, "case 5 half 0 released");
        wait_quiet(4000, "case 5 half 0 released");

        // three resets in traffic, with part of A's buffer occupied each time
        for (int round = 0; round < 3; round++) begin
            host.nexus_pool.delete();
            host.nexus_pool.push_back(0);
            host.nexus_pool.push_back(2);
            ctrl[0].credit_delay_min = 20;
            ctrl[0].credit_delay_max = 60;
            host.limit = -1;
            host.run = 1;
            wait_cycles(300 + int'($urandom % 200));
            ctrl[0].credits_in_init = 1 + round % 2;
            ctrl[1].credits_in_init = 1;
            core_reset(8);
            ctrl[0].credits_in_init = 0;
            ctrl[1].credits_in_init = 0;
            set_config(0, 16'hF000, 200, 3);
            wait_cycles(200);
            host.run = 0;
            wait_quiet(20000, "case 5 resets in traffic");
            traffic_defaults();
        end
        expect_credits(16, "case 5 after three resets in traffic");
        credit_bound_rate("case 5 rate after", rate_after);
        $display("case 5: %0.3f cycles per command on A before the resets, %0.3f after", rate_before, rate_after);
        if (rate_before < 2.3)
            fail($sformatf("case 5: %0.3f cycles per command, the credits do not set the rate", rate_before));
        if (rate_after > rate_before * 1.01 || rate_after < rate_before * 0.99)
            fail($sformatf("case 5: %0.3f cycles per command after the resets, %0.3f before", rate_after, rate_before));

        ctrl[0].buffer = 8;
        ctrl[1].buffer = 8;
        core_reset(8);
        set_config(1, 3000, 200, 3);
    endtask

    task automatic nexus_expect(int n, string what);
        reg_expect(REG_NEXUS + 13'(8 * n), nexus_lo[n], $sformatf("%s: NEXUS[%0d].LO", what, n));
        reg_expect(REG_NEXUS + 13'(8 * n + 4), {17'b0, nexus_hi[n]}, $sformatf("%s: NEXUS[%0d].HI", what, n));
    endtask

    // Case 4: rst_n falls at five points of the cycle, from just after an edge to just before the
    // next. First in each cycle of a nexus write on a quiet block: the transfer is served after the
    // reset and every other entry is unchanged. Then in traffic at the full rate: the next
    // allocation of every slot must step its generation by one, or by two where an allocation
    // whose slot the bench never saw was written at the reset, so no metadata write went astray.
    task automatic reset_core_phases();
        real phases [5];
        int  extra_steps;
        int  unseen;
        phases = '{0.001, period_ns / 4.0, period_ns / 2.0, 3.0 * period_ns / 4.0, period_ns - 0.001};
        wait_quiet(20000, "case 4 start");
        for (int n = 32; n < NEXUS_COUNT; n++)
            nexus_write(n, $urandom, 15'($urandom));

        foreach (phases[p]) begin
            for (int offset = 0; offset < 24; offset++) begin
                int          n;
                int          id;
                logic [31:0] lo;
                logic [14:0] hi;
                string       what;
                n = 32 + int'($urandom % (NEXUS_COUNT - 32));
                lo = $urandom;
                hi = 15'($urandom);
                what = $sformatf("case 4 rst_n %0.3f ns after an edge, cycle %0d of a write of NEXUS[%0d]", phases[p], offset, n);
                void'(axi_post(1, 0, REG_NEXUS + 13'(8 * n), lo, 0, 0, 0, 0));
                id = axi_post(1, 0, REG_NEXUS + 13'(8 * n + 4), {17'b0, hi}, 0, 0, 0, 0);
                wait_cycles(offset);
                reset_phase_ns = phases[p];
                core_reset(8);
                reset_phase_ns = -1.0;
                axi_wait_for(id);
                nexus_lo[n] = lo;
                nexus_hi[n] = hi;
                nexus_expect(n, what);
                nexus_expect(0, what);
                nexus_expect(256, what);
            end
            for (int n = 0; n < 32; n++)
                nexus_expect(n, $sformatf("case 4 after the resets %0.3f ns after an edge", phases[p]));
        end
        for (int n = 0; n < NEXUS_COUNT; n++)
            nexus_expect(n, "case 4 whole table");

        // resets in traffic, each followed by a pass that takes every slot again
        traffic_defaults();
        host.limit = host.sent + 900;
        host.run = 1;
        wait_quiet(20000, "case 4 every slot used");
        model.unseen_allocations = 0;
        extra_steps = model.generation_extra_steps;
        unseen = 0;
        foreach (phases[p])
            for (int round = 0; round < 3; round++) begin
                int    known;
                int    reused;
                int    reuse_before [SLOTS];
                string what;
                what = $sformatf("case 4 rst_n %0.3f ns after an edge in traffic, round %0d", phases[p], round);
                host.limit = -1;
                host.run = 1;
                wait_cycles(200 + int'($urandom % 64));
                reset_phase_ns = phases[p];
                core_reset(8);
                reset_phase_ns = -1.0;
                host.run = 0;
                wait_quiet(20000, what);
                unseen += model.unseen_allocations;
                known = 0;
                for (int s = 0; s < SLOTS; s++) begin
                    reuse_before[s] = model.reuse_count[s];
                    if (s % 512 < LOG_DEPTH / 2 && model.gen_known[s])
                        known++;
                end
                host.limit = host.sent + 900;
                host.run = 1;
                wait_quiet(20000, what);
                reused = 0;
                for (int s = 0; s < SLOTS; s++)
                    if (model.reuse_count[s] > reuse_before[s])
                        reused++;
                if (known < LOG_DEPTH * 9 / 10)
                    fail($sformatf("%s: only %0d slots had a known generation", what, known));
                if (reused < LOG_DEPTH)
                    fail($sformatf("%s: only %0d slots taken again", what, reused));
                model.unseen_allocations = 0;
            end
        $display("case 4: %0d resets in nexus writes, 15 in traffic with %0d allocations unseen, %0d of them written at the reset",
                 5 * 24, unseen, model.generation_extra_steps - extra_steps);
        set_config(1, 3000, 200, 3);
    endtask

    // Both writers of one issue queue
    // Four credits a side, returned slowly, keep the issue queues full most of the time, so that
    // ingress and the sequencer fight over their last free entries. Each round first sends 300
    // commands to one nexus at the full rate and takes its drive off the preferred side part way
    // through, so that the sequencer reissues that side's copies into the other queue while
    // ingress pushes the rest of the round into it. Then both nexuses take 10,000 commands at
    // random while their drives lose and regain the preferred side in turn, which crosses the
    // traffic of the two queues and puts the two writers together far more often.
    task automatic test_queue_contention();
        localparam int ROUNDS = 4;
        localparam int MIXED = 10000;
        int           shown;
        int           without_copy;
        int           late;
        serial_list_t all;
        for (int side = 0; side < 2; side++)
            ctrl[side].buffer = 4;
        start_bench();
        nexus_write(0, $urandom, nexus_fields(6, 0, 0, 0, 1));
        nexus_write(1, $urandom, nexus_fields(7, 0, 0, 1, 1));
        traffic_defaults();
        for (int side = 0; side < 2; side++) begin
            ctrl[side].credit_delay_min = 1;
            ctrl[side].credit_delay_max = 8;
            ctrl[side].cpl_delay_min = 400;
            ctrl[side].cpl_delay_max = 1500;
        end
        set_config(0, 16'hF000, 16'hF000, 3);

        // one nexus a round, the previous round's drive back when this one's is lost
        for (int round = 0; round < ROUNDS; round++) begin
            serial_list_t list;
            int           n;
            int           start;
            n = round % 2;
            start = cycle;
            list = send(n, 300);
            wait_cycles(200 + int'($urandom % 400));
            path_drive(1 - n, 7 - n, 1);
            path_drive(n, 6 + n, 0);
            while (host.busy())
                @(posedge clk);
            $display("queue contention round %0d: 300 commands taken in %0d cycles, %0d reissues seen so far",
                round, cycle - start, model.reissues_seen);
            foreach (list[i])
                all.push_back(list[i]);
        end
        wait_cycles(1500);
        path_drive(0, 6, 1);
        path_drive(1, 7, 1);

        // both nexuses, with A of drive 6 lost, B of drive 7 lost, A back and B back in turn
        host.nexus_pool.delete();
        host.nexus_pool.push_back(0);
        host.nexus_pool.push_back(1);
        host.limit = host.sent + MIXED;
        host.run = 1;
        while (host.sent < host.limit) begin
            wait_cycles(200 + int'($urandom % 400));
            if (path_value[6] && path_value[31])
                path_drive(0, 6, 0);
            else if (path_value[31])
                path_drive(1, 7, 0);
            else if (!path_value[6])
                path_drive(0, 6, 1);
            else
                path_drive(1, 7, 1);
        end
        host.run = 0;
        path_drive(0, 6, 1);
        path_drive(1, 7, 1);
        for (int i = all.size() > 0 ? all[all.size() - 1] + 1 : 0; i < model.commands.size(); i++)
            if (model.commands[i].accepted && !model.commands[i].lost)
                all.push_back(i);

        // every command has left and its last copy has completed, 1,500 cycles at most after it left
        wait_cycles(4500);
        shown = 0;
        without_copy = 0;
        late = 0;
        foreach (all[i]) begin
            host_command c;
            c = model.commands[all[i]];
            if (c.done)
                continue;
            late++;
            if (c.copies == 0)
                without_copy++;
            if (shown < 6) begin
                shown++;
                if (c.copies == 0)
                    fail($sformatf("queue contention: command %0d taken at cycle %0d never left on either side", c.serial, c.t_beat1));
                else
                    fail($sformatf("queue contention: command %0d has no status, its copy {%0d, %0d} left on side %0d at cycle %0d",
                        c.serial, c.gen_last, c.slot, c.side_last, c.t_last_copy));
            end
        end
        if (late > 0)
            fail($sformatf("queue contention: %0d of %0d commands without status 4,500 cycles after the last was taken, %0d of them never sent",
                late, all.size(), without_copy));
        if (model.reissues_seen < 150)
            fail($sformatf("queue contention: only %0d reissues seen", model.reissues_seen));
        if (errors == 0)
            end_checks("queue contention");
    endtask

    // A core reset between the beats of one command
    // The host keeps the cut command's beat 1 and presents it after the reset, as a valid/ready
    // source does. That beat belongs to no command, and every command after it must leave whole.
    // Each case puts beat 0 at a different place around the fall of rst_n.
    task automatic reset_split_command(string what, int beat0_edge, int beat_gap, int resume_gap);
        serial_list_t list;
        host_command  cut;
        int           whole;
        wait_quiet(20000, {what, " start"});
        host.resume_gap = resume_gap;
        @(negedge clk);
        if (beat0_edge < 0) begin
            cut = host.push(0);
            cut.beat_gap = beat_gap;
            while (cut.t_beat0 == NEVER)
                @(posedge clk);
            @(negedge clk);
            core_low_edges = 8;
        end else begin
            core_low_edges = 8;
            if (beat0_edge == 2)
                @(negedge clk);
            cut = host.push(0);
            cut.beat_gap = beat_gap;
        end
        @(posedge clk);
        while (core_low_edges > 0)
            @(posedge clk);
        if (beat0_edge >= 0 && cut.t_beat0 - core_fall != beat0_edge)
            fail($sformatf("%s: beat 0 taken %0d edges after the rst_n fall, %0d intended", what, cut.t_beat0 - core_fall, beat0_edge));
        if (beat0_edge == 1 && beat_gap == 0 && cut.t_beat1 - core_fall != 2)
            fail($sformatf("%s: beat 1 taken %0d edges after the rst_n fall, 2 intended", what, cut.t_beat1 - core_fall));
        while (host.busy())
            @(posedge clk);
        host.resume_gap = -1;
        set_config(0, 16'hF000, 200, 3);

        list = send(0, 4);
        for (int i = 0; i < 12; i++)
            list.push_back(send(1 + i % 7, 1)[0]);
        wait_done(list, 4000, what);
        whole = 0;
        foreach (list[i]) begin
            host_command c;
            c = model.commands[list[i]];
            if (c.done && !c.error_status && c.copies == 1 && c.first_beat1 == c.sqe[511:256])
                whole++;
        end
        if (whole != list.size()) begin
            fail($sformatf("%s: %0d of the %0d commands after the reset left whole with their status", what, whole, list.size()));
            return;
        end
        wait_quiet(4000, what);
        check_drops(what);
    endtask

    task automatic test_reset_in_command();
        start_bench();
        nexus_default(8);
        traffic_defaults();
        set_config(0, 16'hF000, 200, 3);

        // A misframed block stays so until the next reset, so the run stops at the first case
        // that fails.
        reset_split_command("beat 1 held back until after the reset", -1, 40, 12);
        if (errors == 0)
            reset_split_command("beat 1 valid through the reset", -1, 40, 0);
        if (errors == 0)
            reset_split_command("beat 0 at the 1st edge, beat 1 after the reset", 1, 40, 12);
        if (errors == 0)
            reset_split_command("beat 0 at the 2nd edge, beat 1 right behind it", 2, 0, 0);
        if (errors == 0)
            reset_split_command("both beats at the 1st and 2nd edges", 1, 0, 0);
        if (errors == 0)
            end_checks("reset in a command");
    endtask

    // Path changes on a drive that no command uses
    // 300 commands wait at their first side, and path A of drive 23, which no nexus entry names,
    // toggles every 150 cycles, far faster than a scan of 300 busy slots. Each command must still
    // time out and be reissued on its other side within the window of TIMEOUT. Then 100 new
    // commands stay LIVE on A while the old slots drain, and every one of those must be freed
    // within the window of DRAIN, including the slots of half 1 that the scan reaches last.
    task automatic test_flapping_timeouts();
        localparam int TIMEOUT_CYCLES = 600;
        localparam int DRAIN_CYCLES = 600;
        localparam int PERIOD = 150;
        localparam int WINDOW = 8 * LOG_DEPTH;
        // A reissue is seen when its copy leaves, which can be behind a full queue of eight.
        localparam int LEAVE_CYCLES = 32;
        serial_list_t list;
        serial_list_t live;
        int           late;
        int           deadline;
        int           t_drain;
        logic [31:0]  value;

        start_bench();
        nexus_default(8);
        traffic_defaults();
        set_config(0, TIMEOUT_CYCLES, 16'hF000, 3);
        for (int i = 0; i < 300; i++) begin
            serial_list_t one;
            one = send(i % 8, 1);
            ctrl[i % 2].policy[one[0]] = POLICY_HOLD;
            ctrl[i % 2].policy_copies[one[0]] = 1;
            list.push_back(one[0]);
        end
        for (int side = 0; side < 2; side++) begin
            serial_list_t own;
            foreach (list[i])
                if (i % 2 == side)
                    own.push_back(list[i]);
            wait_all_received(own, side, 4000, "flapping timeouts");
        end
        deadline = 0;
        foreach (list[i])
            deadline = max2(deadline, model.commands[list[i]].t_beat1 + TIMEOUT_CYCLES + WINDOW + LEAVE_CYCLES);

        // TIMEOUT while the paths change
        while (int'(cycle) < deadline) begin
            path_drive(0, 23, !path_value[23]);
            wait_cycles(PERIOD);
        end
        late = 0;
        foreach (list[i]) begin
            host_command c;
            c = model.commands[list[i]];
            if (c.t_copies.size() < 2 || c.t_copies[1] - c.t_beat1 > TIMEOUT_CYCLES + WINDOW + LEAVE_CYCLES) begin
                late++;
                if (late <= 4)
                    fail($sformatf("flapping timeouts: command %0d on slot %0d taken at cycle %0d %s", c.serial, c.slot, c.t_beat1,
                        c.t_copies.size() < 2 ? "was not reissued" : $sformatf("was reissued after %0d cycles", c.t_copies[1] - c.t_beat1)));
            end
        end
        if (late > 0)
            fail($sformatf("flapping timeouts: %0d of %0d commands not reissued within %0d cycles of TIMEOUT and %0d of scan",
                late, list.size(), TIMEOUT_CYCLES, WINDOW + LEAVE_CYCLES));
        wait_done(list, 4000, "flapping timeouts, reissued copies");

        // DRAIN while the paths change, with LIVE slots ahead of half 1 in the scan
        reg_write(REG_TIMEOUT, 16'hF000);
        live = send(0, 100);
        set_policy(0, live, POLICY_HOLD);
        wait_all_received(live, 0, 2000, "flapping timeouts, LIVE on A");
        reg_write(REG_DRAIN, DRAIN_CYCLES);
        t_drain = cycle;
        while (int'(cycle) < t_drain + (DRAIN_CYCLES + 1) + WINDOW + 64) begin
            path_drive(0, 23, !path_value[23]);
            wait_cycles(PERIOD);
        end
        reg_read(REG_BUSY_COUNT, value);
        if (value != live.size())
            fail($sformatf("flapping timeouts: BUSY_COUNT %0d with %0d commands LIVE, %0d cycles after DRAIN was set to %0d",
                value, live.size(), cycle - t_drain, DRAIN_CYCLES));

        path_drive(0, 23, 1);
        ctrl[0].release_held();
        ctrl[1].release_held();
        end_checks("flapping timeouts");
    endtask

    // All commands on one side
    // 2,400 commands at the full rate to 32 nexus entries that all prefer one side. Credits come
    // back from a buffer of 512, and every copy completes 20 to 80 cycles after it left. The
    // middle 2,200 commands must be taken at one every two cycles, first with A and then with B.
    task automatic test_one_side_rate();
        for (int side = 0; side < 2; side++)
            ctrl[side].buffer = 512;
        start_bench();
        traffic_defaults();
        for (int side = 0; side < 2; side++) begin
            ctrl[side].credit_delay_min = 1;
            ctrl[side].credit_delay_max = 6;
            ctrl[side].cpl_delay_min = 20;
            ctrl[side].cpl_delay_max = 80;
        end
        set_config(3, 2000, 300, 3);

        for (int side = 0; side < 2; side++) begin
            int    first;
            real   rate;
            string name;
            name = side ? "B" : "A";
            for (int n = 0; n < 32; n++)
                nexus_write(n, $urandom, nexus_fields(n % 24, 0, 0, side, 1));
            hc_stall_cycles = 0;
            hc_watch = 1;
            first = host.t_accept.size();
            host.limit = host.sent + 2400;
            host.run = 1;
            while (host.sent < host.limit)
                @(posedge clk);
            hc_watch = 0;
            host.run = 0;
            rate = real'(host.t_accept[first + 2300] - host.t_accept[first + 100]) / 2200.0;
            print_figure({"cycles_per_command_side_", side ? "b" : "a"}, rate);
            $display("all on %s: hc_ready low in %0d cycles with a beat waiting", name, hc_stall_cycles);
            if (rate > 2.0)
                fail($sformatf("all on %s: %0.3f cycles per command over the middle 2,200 commands, 2.000 specified", name, rate));
            wait_quiet(20000, {"all on ", name});
        end
        end_checks("one side");
    endtask
