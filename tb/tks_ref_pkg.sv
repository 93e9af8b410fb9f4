// Transaction-level reference model and scoreboard of the replay engine
`ifndef TKS_REF_PKG_SV
`define TKS_REF_PKG_SV

package tks_ref_pkg;

    // register map
    localparam logic [12:0] REG_ID         = 13'h000;
    localparam logic [12:0] REG_CONTROL    = 13'h004;
    localparam logic [12:0] REG_TIMEOUT    = 13'h008;
    localparam logic [12:0] REG_DRAIN      = 13'h00C;
    localparam logic [12:0] REG_PRESCALE   = 13'h010;
    localparam logic [12:0] REG_MAX_RETRY  = 13'h014;
    localparam logic [12:0] REG_DROPS_A    = 13'h018;
    localparam logic [12:0] REG_DROPS_B    = 13'h01C;
    localparam logic [12:0] REG_MBIST      = 13'h020;
    localparam logic [12:0] REG_MBIST_MAP  = 13'h024;
    localparam logic [12:0] REG_BUSY_COUNT = 13'h028;
    localparam logic [12:0] REG_NEXUS      = 13'h1000;
    localparam logic [31:0] ID_VALUE       = 32'h544B0100;

    localparam int SLOTS = 1024;
    localparam int LOG_DEPTH = 768;
    localparam int NEXUS_COUNT = 512;
    localparam int STATUS_PATH_DEPTH = 14;
    localparam int MBIST_CYCLES = 5124;
    localparam int NEVER = -1000000000;

    // run-wide state shared by every model
    int unsigned cycle;
    int          errors;
    bit          trace;
    int          cpl_serial = 1;

    function automatic void fail(string text);
        errors++;
        if (errors <= 40)
            $display("ERROR [cycle %0d] %s", cycle, text);
    endfunction

    function automatic int max2(int a, int b);
        return (a > b) ? a : b;
    endfunction

    function automatic int unsigned random_range(int unsigned low, int unsigned high);
        if (high <= low)
            return low;
        return low + ($urandom % (high - low + 1));
    endfunction

    // error status word 3 for a tag
    function automatic logic [31:0] error_dw3(logic [7:0] sc, logic [15:0] tag);
        return {1'b0, 1'b0, 2'b00, 3'h3, sc, 1'b0, tag};
    endfunction

    function automatic logic [63:0] nexus_word(logic [31:0] lo, logic [14:0] hi);
        return {17'b0, hi, lo};
    endfunction

    // one host command and everything seen of it
    class host_command;
        int          serial;
        logic [15:0] tag;
        logic [8:0]  nexus;
        logic [511:0] sqe;
        int          epoch;
        int          t_beat0 = NEVER;
        int          t_beat1 = NEVER;
        bit          accepted;
        bit          done;
        bit          lost;
        bit          error_status;
        logic [7:0]  error_sc;
        int          t_status = NEVER;
        int          slot = -1;
        bit          slot_taken;
        logic [5:0]  gen_first;
        logic [5:0]  gen_last;
        int          side_last = -1;
        int          copies;
        int          copies_side [2];
        int          t_first_copy = NEVER;
        int          t_last_copy = NEVER;
        int          t_copies [$];
        int          t_decision_low = NEVER;
        int          candidate = 0;
        bit          candidate_certain;
        int          status_cpl = 0;
        // bench intent, used by the controllers
        int          cpl_policy;
        int          cpl_delay;
        int          beat_gap;
        logic [255:0] first_beat1;
    endclass

    // one completion presented by a controller
    class cpl_record;
        int           serial;
        int           side;
        logic [127:0] data;
        int           command = -1;
        logic [5:0]   gen;
        int           slot;
        int           t_accept = NEVER;
        bit           used;
    endclass

    // one version of a nexus entry
    typedef struct {
        logic [31:0] lo;
        logic [14:0] hi;
        int          t_start;
        int          t_done;
    } nexus_version_t;

    class tks_ref;
        // commands
        host_command commands [$];
        int          tag_owner [logic [15:0]];
        int          epoch;
        int          in_flight;
        int          accepted_total;
        int          status_total;
        int          error_total [2];
        int          hits [2];
        int          last_hit_accept [2];
        int          sent [2];
        cpl_record   cpls [int];

        // slots
        int          slot_owner [SLOTS];
        bit          gen_known [SLOTS];
        logic [5:0]  gen_value [SLOTS];
        int          side_value [SLOTS];
        int          gen_slack [SLOTS];
        int          reuse_count [SLOTS];

        // Outstanding copies per slot, one bit per generation. A lost bit is a copy that was
        // cancelled in its queue and never comes back, a ghost bit one that may or may not be set.
        logic [63:0] copies_out [SLOTS];
        logic [63:0] lost [SLOTS];
        logic [63:0] ghost [SLOTS];
        bit          draining [SLOTS];
        int          drain_from [SLOTS];
        int          drain_low [SLOTS];
        int          drain_high [SLOTS];
        int          status_times [$];

        // configuration mirror
        logic [2:0]  control;
        logic [15:0] timeout;
        logic [15:0] drain;
        logic [15:0] prescale;
        logic [1:0]  max_retry;
        logic [31:0] staged_lo;
        nexus_version_t versions [NEXUS_COUNT][$];
        logic [47:0] path_up;

        // change times for the sequencer's inputs
        int          t_change_cfg;
        int          t_change_nexus [NEXUS_COUNT];
        int          t_change_path [48];
        int          t_reset;

        // Known macro faults seen in traffic: a metadata row whose tag bit reads 0, which every status
        // of its slot must show, and entry bits that commands leave at 0 so that a data fault hides.
        int          fault_slot = -1;
        logic [15:0] fault_tag_bit = '0;
        logic [511:0] sqe_zero = '0;
        int          fault_statuses;

        // statistics for the directed checks
        int          seen_half1_on_a;
        int          reissues_seen;
        int          held_releases;
        int          max_in_flight;

        // A core reset loses commands whose slot the bench never saw. Each of them may have
        // stepped the generation of one slot once, and a slot can take at most one of them per
        // reset. A first allocation may therefore step by more than the known generation allows,
        // by at most the resets since that generation was seen, and all such extra steps
        // together by at most the number of lost commands.
        int          unseen_allocations;
        int          unseen_resets;
        int          gen_seen_reset [SLOTS];
        int          generations_checked;
        int          generation_extra_steps;

        function new();
            for (int s = 0; s < SLOTS; s++) begin
                slot_owner[s] = -1;
                gen_known[s] = 0;
                gen_slack[s] = 0;
                reuse_count[s] = 0;
                clear_slot(s);
            end
            for (int n = 0; n < NEXUS_COUNT; n++)
                t_change_nexus[n] = NEVER;
            for (int b = 0; b < 48; b++)
                t_change_path[b] = NEVER;
            path_up = '0;
            reset_config();
            t_reset = NEVER;
        endfunction

        function void clear_slot(int s);
            copies_out[s] = '0;
            lost[s] = '0;
            ghost[s] = '0;
            draining[s] = 0;
            drain_from[s] = NEVER;
            drain_low[s] = 0;
            drain_high[s] = 0;
        endfunction

        function void reset_config();
            control = 3'h7;
            timeout = 16'h0400;
            drain = 16'h1000;
            prescale = 16'h000F;
            max_retry = 2'h3;
            t_change_cfg = cycle;
        endfunction

        // time base
        function int tick_cycles();
            return int'(prescale) + 1;
        endfunction

        // A setting of 0 acts at every scan visit, so its lower bound is 0 rather than negative.
        function int timeout_min_cycles();
            return max2(int'(timeout) - 1, 0) * tick_cycles();
        endfunction

        function int drain_min_cycles();
            return max2(int'(drain) - 1, 0) * tick_cycles();
        endfunction

        function int scan_pass_cycles();
            return 8 * LOG_DEPTH + 64;
        endfunction

        function int drain_max_cycles();
            return (int'(drain) + 1) * tick_cycles() + scan_pass_cycles();
        endfunction

        // A status can sit behind at most STATUS_PATH_DEPTH others, so its stage W came after the
        // host took the status that many places ahead of it.
        function int status_write_low();
            int count;
            count = status_times.size();
            if (count < STATUS_PATH_DEPTH)
                return t_reset;
            return status_times[count - STATUS_PATH_DEPTH];
        endfunction

        // nexus table
        function bit entry_known(int n);
            foreach (versions[n][i])
                if (versions[n][i].t_done != NEVER)
                    return 1;
            return 0;
        endfunction

        function nexus_version_t current_entry(int n);
            nexus_version_t v;
            v.lo = '0;
            v.hi = '0;
            v.t_start = NEVER;
            v.t_done = NEVER;
            for (int i = versions[n].size() - 1; i >= 0; i--)
                if (versions[n][i].t_done != NEVER)
                    return versions[n][i];
            return v;
        endfunction

        function bit usable_entry(nexus_version_t e, int side);
            logic [4:0] drive;
            logic [3:0] alua;
            int         bit_index;
            drive = e.hi[4:0];
            alua = side ? e.hi[12:9] : e.hi[8:5];
            bit_index = 24 * side + int'(drive);
            if (!e.hi[14] || !control[1 + side] || drive >= 5'd24)
                return 0;
            if (!path_up[bit_index])
                return 0;
            return (alua == 4'd0) || (alua == 4'd1);
        endfunction

        function bit usable(int n, int side);
            return usable_entry(current_entry(n), side);
        endfunction

        // last change of anything that the sequencer reads for nexus n
        function int last_change(int n);
            int t;
            nexus_version_t e;
            t = max2(t_change_cfg, t_change_nexus[n]);
            t = max2(t, t_reset);
            foreach (versions[n][i]) begin
                int d;
                d = int'(versions[n][i].hi[4:0]);
                if (d < 24) begin
                    t = max2(t, t_change_path[d]);
                    t = max2(t, t_change_path[24 + d]);
                end
            end
            return t;
        endfunction

        function void nexus_write_start(int n, logic [14:0] hi);
            nexus_version_t v;
            v.lo = staged_lo;
            v.hi = hi;
            v.t_start = cycle;
            v.t_done = NEVER;
            versions[n].push_back(v);
            while (versions[n].size() > 6)
                void'(versions[n].pop_front());
            t_change_nexus[n] = cycle;
        endfunction

        function void nexus_write_done(int n);
            for (int i = versions[n].size() - 1; i >= 0; i--)
                if (versions[n][i].t_done == NEVER) begin
                    versions[n][i].t_done = cycle;
                    break;
                end
            t_change_nexus[n] = cycle;
        endfunction

        // an entry version that may have been read between two times
        function bit entry_matches(int n, logic [31:0] nsid, logic [4:0] drive, int t_from, int t_to);
            int count;
            count = versions[n].size();
            for (int i = 0; i < count; i++) begin
                int t_end;
                t_end = (i + 1 < count) ? versions[n][i + 1].t_done : 2147483647;
                if (t_end == NEVER)
                    t_end = 2147483647;
                if (versions[n][i].t_start > t_to || t_end < t_from)
                    continue;
                if (versions[n][i].lo == nsid && versions[n][i].hi[4:0] == drive)
                    return 1;
            end
            return 0;
        endfunction

        // register writes as seen at the AXI port
        function void reg_write_start(logic [12:0] addr, logic [31:0] data);
            if (addr >= REG_NEXUS) begin
                int n;
                n = int'(addr[11:3]);
                if (addr[2] == 1'b0)
                    staged_lo = data;
                else
                    nexus_write_start(n, data[14:0]);
            end else if (addr inside {REG_CONTROL, REG_TIMEOUT, REG_DRAIN, REG_PRESCALE, REG_MAX_RETRY}) begin
                t_change_cfg = cycle;
            end
        endfunction

        function void reg_write_done(logic [12:0] addr, logic [31:0] data);
            if (addr >= REG_NEXUS) begin
                if (addr[2] == 1'b1)
                    nexus_write_done(int'(addr[11:3]));
                return;
            end
            if (addr == REG_DRAIN || addr == REG_PRESCALE) begin
                logic [15:0] old_drain;
                logic [15:0] old_prescale;
                old_drain = drain;
                old_prescale = prescale;
                if (addr == REG_DRAIN)
                    drain = data[15:0];
                else
                    prescale = data[15:0];
                for (int s = 0; s < SLOTS; s++)
                    if (draining[s]) begin
                        drain_low[s] = (drain_min_cycles() < drain_low[s]) ? drain_min_cycles() : drain_low[s];
                        drain_high[s] = max2(drain_high[s], int'(cycle - drain_from[s]) + drain_max_cycles());
                    end
                drain = old_drain;
                prescale = old_prescale;
            end
            case (addr)
                REG_CONTROL:   control = data[2:0];
                REG_TIMEOUT:   timeout = data[15:0];
                REG_DRAIN:     drain = data[15:0];
                REG_PRESCALE:  prescale = data[15:0];
                REG_MAX_RETRY: max_retry = data[1:0];
                default: ;
            endcase
            if (addr inside {REG_CONTROL, REG_TIMEOUT, REG_DRAIN, REG_PRESCALE, REG_MAX_RETRY})
                t_change_cfg = cycle;
        endfunction

        function void set_path(logic [47:0] value);
            if (trace && value != path_up)
                $display("[%0d] path_up %h", cycle, value);
            for (int b = 0; b < 48; b++)
                if (value[b] != path_up[b])
                    t_change_path[b] = cycle;
            path_up = value;
        endfunction

        // host side
        function bit tag_free(logic [15:0] tag);
            return !tag_owner.exists(tag);
        endfunction

        // tag of the command that a status carrying tag belongs to, which differs only on the faulty slot
        function logic [15:0] status_owner(logic [15:0] tag);
            logic [15:0] full;
            full = tag | fault_tag_bit;
            if (fault_slot >= 0 && !tag_owner.exists(tag) && tag_owner.exists(full) &&
                commands[tag_owner[full]].slot == fault_slot)
                return full;
            return tag;
        endfunction

        function host_command new_command(logic [15:0] tag, logic [8:0] nexus);
            host_command c;
            c = new();
            c.serial = commands.size();
            c.tag = tag;
            c.nexus = nexus;
            c.epoch = epoch;
            for (int w = 0; w < 16; w++)
                c.sqe[32 * w +: 32] = $urandom;
            c.sqe[7:0] = ($urandom % 2) ? 8'h01 : 8'h02;
            c.sqe[95:64] = c.serial;
            c.sqe[127:96] = ~c.serial;
            c.sqe = c.sqe & ~sqe_zero;
            commands.push_back(c);
            tag_owner[tag] = c.serial;
            return c;
        endfunction

        function void host_beat0(host_command c);
            c.t_beat0 = cycle;
        endfunction

        function void host_beat1(host_command c);
            c.t_beat1 = cycle;
            c.accepted = 1;
            accepted_total++;
            in_flight++;
            if (in_flight > max_in_flight)
                max_in_flight = in_flight;
        endfunction

        // a command that never reached the log (reset during its beats)
        function void host_abort(host_command c);
            if (c.accepted)
                return;
            c.lost = 1;
            if (tag_owner.exists(c.tag) && tag_owner[c.tag] == c.serial)
                tag_owner.delete(c.tag);
        endfunction

        // slot reuse while the previous owner may still be draining
        function void check_slot_free(int s, host_command c);
            if (slot_owner[s] >= 0) begin
                host_command old;
                old = commands[slot_owner[s]];
                if (!old.done && !old.lost) begin
                    gen_known[s] = 1;
                    gen_value[s] = old.gen_last;
                    gen_seen_reset[s] = unseen_resets;
                    if (old.candidate != 0 && old.copies <= 1) begin
                        old.slot_taken = 1;
                    end else if (old.candidate != 0 && (cycle - cpls[old.candidate].t_accept) > drain_min_cycles()) begin
                        old.slot_taken = 1;
                    end else begin
                        fail($sformatf("slot %0d given to command %0d while command %0d (tag %h) holds it", s, c.serial, old.serial, old.tag));
                    end
                end
            end
            if (draining[s] && (copies_out[s] | lost[s]) != '0 && (cycle - drain_from[s]) < drain_low[s])
                fail($sformatf("slot %0d reused with copies %h still owed, %0d cycles into its drain", s, copies_out[s] | lost[s], cycle - drain_from[s]));
            clear_slot(s);
        endfunction

        // the controller's copy of generation g came back
        function void copy_back(int s, logic [5:0] g);
            copies_out[s][g] = 1'b0;
            if (draining[s] && copies_out[s] == '0 && lost[s] == '0 && ghost[s] == '0)
                draining[s] = 0;
        endfunction

        // copies more than three generations back have left the mask
        function void trim_copies(int s, logic [5:0] g);
            for (int k = 4; k < 64; k++) begin
                copies_out[s][6'(g - 6'(k))] = 1'b0;
                lost[s][6'(g - 6'(k))] = 1'b0;
                ghost[s][6'(g - 6'(k))] = 1'b0;
            end
        endfunction

        function int busy_low();
            int count;
            count = 0;
            foreach (commands[i])
                if (commands[i].slot >= 0 && !commands[i].done && !commands[i].lost)
                    count++;
            for (int s = 0; s < SLOTS; s++)
                if (slot_owner[s] < 0 && draining[s] && (copies_out[s] | lost[s]) != '0 && (cycle - drain_from[s]) < drain_low[s])
                    count++;
            return count;
        endfunction

        function int busy_high();
            int count;
            count = 0;
            foreach (commands[i])
                if (commands[i].accepted && !commands[i].done && !commands[i].lost)
                    count++;
            for (int s = 0; s < SLOTS; s++)
                if (slot_owner[s] < 0 && draining[s] && (cycle - drain_from[s]) < drain_high[s])
                    count++;
            return count;
        endfunction

        // command seen on a submission stream; returns the command's serial or -1
        function int sq_command(int side, logic [255:0] beat0, logic [255:0] beat1, logic [4:0] drive);
            int          serial;
            host_command c;
            logic [15:0] cid;
            logic [5:0]  g;
            int          s;
            logic [31:0] nsid;
            int          stable_since;
            int          t_from;
            string       name;

            name = side ? "sqb" : "sqa";
            serial = int'(beat0[95:64]);
            if (trace)
                $display("[%0d] %s {%0d, %0d} command %0d drive %0d", cycle, name, beat0[31:26], beat0[25:16], serial, drive);
            if (beat0[127:96] != ~beat0[95:64] || serial < 0 || serial >= commands.size()) begin
                fail($sformatf("%s: command with unknown body %h", name, beat0[127:64]));
                return -1;
            end
            c = commands[serial];
            cid = beat0[31:16];
            g = cid[15:10];
            s = int'(cid[9:0]);
            nsid = beat0[63:32];
            if (s % 512 >= LOG_DEPTH / 2)
                fail($sformatf("%s: command %0d on slot %0d, outside the used range of its half", name, serial, s));

            // body
            if (beat0[15:0] != c.sqe[15:0] || beat0[255:64] != c.sqe[255:64] || beat1 != c.sqe[511:256])
                fail($sformatf("%s: command %0d body differs from the host entry", name, serial));
            if (c.lost) begin
                fail($sformatf("%s: command %0d from before a core reset was sent", name, serial));
                return serial;
            end
            if (!c.accepted || cycle <= c.t_beat1)
                fail($sformatf("%s: command %0d sent before both beats were taken", name, serial));

            // nexus entry of the copy
            t_from = (c.copies == 0) ? c.t_beat1 - 1 : c.t_last_copy - 8;
            if (!entry_matches(int'(c.nexus), nsid, drive, t_from, cycle))
                fail($sformatf("%s: command %0d nexus %0d sent with nsid %h drive %0d, entry holds nsid %h drive %0d",
                    name, serial, c.nexus, nsid, drive, current_entry(int'(c.nexus)).lo, current_entry(int'(c.nexus)).hi[4:0]));

            if (c.done) begin
                if (c.copies > 0 && g == c.gen_last && (cycle - c.t_status) <= 8)
                    return serial;
                fail($sformatf("%s: command %0d (tag %h) sent as {%0d, %0d} after its status", name, serial, c.tag, g, s));
                return serial;
            end

            stable_since = last_change(int'(c.nexus));
            if (c.copies == 0)
                c.first_beat1 = beat1;
            if (c.copies == 0) begin
                // First copy. One that waited out TIMEOUT in its queue may be a reissue already.
                // Skipped generations are cancelled copies or a held allocation, so their bits
                // may keep the slot draining.
                bit may_be_reissue;
                may_be_reissue = (cycle - c.t_beat1) >= timeout_min_cycles();
                check_slot_free(s, c);
                if (gen_known[s]) begin
                    int step_first;
                    int step_max;
                    step_first = int'(6'(g - gen_value[s]));
                    step_max = 1 + gen_slack[s] + ((stable_since >= c.t_beat0 - 4) ? 1 : 0) + (may_be_reissue ? int'(max_retry) : 0);
                    generations_checked++;
                    if (step_first > step_max && step_first - step_max <= unseen_allocations &&
                        step_first - step_max <= unseen_resets - gen_seen_reset[s]) begin
                        unseen_allocations -= step_first - step_max;
                        generation_extra_steps += step_first - step_max;
                    end
                    else if (step_first < 1 || step_first > step_max)
                        fail($sformatf("%s: slot %0d allocated with generation %0d, last generation was %0d", name, s, g, gen_value[s]));
                    for (int k = 1; k < step_first; k++)
                        ghost[s][6'(gen_value[s] + 6'(k))] = 1'b1;
                end
                if (stable_since < c.t_beat0 - 4 && c.t_beat0 != NEVER && !may_be_reissue) begin
                    int  pref;
                    int  expect_side;
                    pref = int'(current_entry(int'(c.nexus)).hi[13]);
                    expect_side = usable(int'(c.nexus), pref) ? pref : (usable(int'(c.nexus), 1 - pref) ? 1 - pref : -1);
                    if (expect_side < 0)
                        fail($sformatf("%s: command %0d sent although no side of nexus %0d is usable", name, serial, c.nexus));
                    else if (expect_side != side)
                        fail($sformatf("%s: command %0d sent on side %0d, path choice gives %0d", name, serial, side, expect_side));
                end
                slot_owner[s] = serial;
                reuse_count[s]++;
                c.slot = s;
                c.gen_first = g;
                c.t_first_copy = cycle;
                c.t_decision_low = c.t_beat1;
                if (s >= 512 && side == 0)
                    seen_half1_on_a++;
            end else begin
                logic [5:0] step;
                int         retries;
                if (s != c.slot)
                    fail($sformatf("%s: command %0d reissued on slot %0d, it holds slot %0d", name, serial, s, c.slot));
                step = g - c.gen_last;
                if (step == 6'd0) begin
                    fail($sformatf("%s: command %0d sent twice as {%0d, %0d}", name, serial, g, s));
                    return serial;
                end
                if (step > 6'd8) begin
                    // stale copy after a newer one
                    if ((cycle - c.t_last_copy) > 8)
                        fail($sformatf("%s: stale copy {%0d, %0d} of command %0d sent after generation %0d", name, g, s, serial, c.gen_last));
                    copies_out[s][g] = 1'b1;
                    lost[s][g] = 1'b0;
                    return serial;
                end
                for (logic [5:0] k = 6'd1; k < step; k++)
                    lost[s][6'(c.gen_last + k)] = 1'b1;
                retries = int'(6'(g - c.gen_first));
                if (retries > int'(max_retry))
                    fail($sformatf("%s: command %0d reissued %0d times, MAX_RETRY is %0d", name, serial, retries, max_retry));
                if (stable_since < c.t_decision_low) begin
                    // with nothing changed only a timeout can reissue
                    if ((cycle - c.t_decision_low) < timeout_min_cycles())
                        fail($sformatf("%s: command %0d reissued %0d cycles after its previous copy, before TIMEOUT (%0d cycles)",
                            name, serial, cycle - c.t_decision_low, timeout_min_cycles()));
                    if (usable(int'(c.nexus), 1 - c.side_last) && side == c.side_last)
                        fail($sformatf("%s: command %0d timed out and was reissued on its own side with the other side usable", name, serial));
                end
                reissues_seen++;
                c.t_decision_low = c.t_last_copy - 4;
            end
            if (!usable(int'(c.nexus), side) && stable_since < t_from)
                fail($sformatf("%s: command %0d sent on side %0d, which has not been usable", name, serial, side));
            c.copies++;
            c.copies_side[side]++;
            copies_out[s][g] = 1'b1;
            lost[s][g] = 1'b0;
            trim_copies(s, g);
            c.gen_last = g;
            c.side_last = side;
            c.t_last_copy = cycle;
            c.t_copies.push_back(cycle);
            c.candidate = 0;
            c.candidate_certain = 0;
            return serial;
        endfunction

        // a completion taken by the block
        function void cq_accept(int side, logic [127:0] data, int command);
            cpl_record r;
            int        s;
            logic [5:0] g;
            r = new();
            r.serial = int'(data[31:0]);
            r.side = side;
            r.data = data;
            r.command = command;
            r.slot = int'(data[105:96]);
            r.gen = data[111:106];
            r.t_accept = cycle;
            cpls[r.serial] = r;
            sent[side]++;
            if (trace)
                $display("[%0d] cq%s {%0d, %0d} completion %0d of command %0d", cycle, side ? "b" : "a", r.gen, r.slot, r.serial, command);
            s = r.slot;
            g = r.gen;

            // An older copy comes back from either side in any busy state. The current one comes back
            // only from the side it went to, which after an error status frees a draining slot once
            // nothing else is owed.
            if (slot_owner[s] < 0) begin
                if (draining[s] && gen_known[s] && g == gen_value[s]) begin
                    if (side == side_value[s])
                        copy_back(s, g);
                end else if (draining[s]) begin
                    copy_back(s, g);
                end
                return;
            end
            begin
                host_command c;
                c = commands[slot_owner[s]];
                if (c.done || c.lost || c.copies == 0)
                    return;
                if (g != c.gen_last)
                    copy_back(s, g);
                else if (side == c.side_last)
                    copies_out[s][g] = 1'b0;
                if (c.candidate == 0 && g == c.gen_last && side == c.side_last) begin
                    int changed;
                    changed = last_change(int'(c.nexus));
                    c.candidate = r.serial;
                    c.candidate_certain = (changed < c.t_decision_low) &&
                        ((cycle + 8 - c.t_decision_low) < timeout_min_cycles());
                end
            end
        endfunction

        // status on the host stream
        function void status(logic [127:0] data);
            logic [15:0] tag;
            host_command c;
            bit          is_error;
            tag = data[111:96];
            if (trace)
                $display("[%0d] hs tag %h dw3 %h dw0 %0d", cycle, tag, data[127:96], data[31:0]);
            if (fault_slot >= 0) begin
                if (status_owner(tag) != tag) begin
                    tag = status_owner(tag);
                    data[111:96] = tag;
                    fault_statuses++;
                end else if (tag_owner.exists(tag) && commands[tag_owner[tag]].slot == fault_slot) begin
                    fail($sformatf("hs: status for tag %h on slot %0d without the stuck tag bit of its metadata row", tag, fault_slot));
                end
            end
            if (!tag_owner.exists(tag)) begin
                fail($sformatf("hs: status for tag %h, which is not in flight (data %h)", tag, data));
                return;
            end
            c = commands[tag_owner[tag]];
            if (!c.accepted) begin
                fail($sformatf("hs: status for tag %h before its command was taken", tag));
                return;
            end
            status_total++;
            status_times.push_back(cycle);
            if (status_times.size() > 4 * STATUS_PATH_DEPTH)
                void'(status_times.pop_front());
            is_error = (data[95:0] == '0) && (data[127:121] == 7'b0000011) && (data[112] == 1'b0);
            if (is_error) begin
                logic [7:0] sc;
                int         changed;
                int         side_seen;
                sc = data[120:113];
                changed = last_change(int'(c.nexus));
                if (c.candidate_certain)
                    fail($sformatf("hs: error status %h for tag %h, whose completion %0d was certain to hit", sc, tag, c.candidate));
                if (sc == 8'h00) begin
                    if (changed < c.t_decision_low && (cycle - c.t_decision_low) < timeout_min_cycles())
                        fail($sformatf("hs: retry error for tag %h before TIMEOUT with no path change", tag));
                    if (c.copies > 0 && int'(6'(c.gen_last - c.gen_first)) > int'(max_retry))
                        fail($sformatf("hs: retry error for tag %h after more than MAX_RETRY reissues", tag));
                    error_total[0]++;
                end else if (sc == 8'h02) begin
                    if (usable(int'(c.nexus), 0) || usable(int'(c.nexus), 1))
                        if ((cycle - changed) > 64)
                            fail($sformatf("hs: hold error for tag %h while nexus %0d has a usable side", tag, c.nexus));
                    if ((cycle - c.t_beat1) < timeout_min_cycles())
                        fail($sformatf("hs: hold error for tag %h after %0d cycles, before TIMEOUT", tag, cycle - c.t_beat1));
                    error_total[1]++;
                end else begin
                    fail($sformatf("hs: error status with status code %h for tag %h", sc, tag));
                end
                c.error_status = 1;
                c.error_sc = sc;
                retire(c, 0);
            end else begin
                int        serial;
                cpl_record r;
                logic [127:0] expect_data;
                serial = int'(data[31:0]);
                if (!cpls.exists(serial)) begin
                    fail($sformatf("hs: status for tag %h from no completion (data %h)", tag, data));
                    return;
                end
                r = cpls[serial];
                expect_data = r.data;
                expect_data[111:96] = tag;
                if (data != expect_data)
                    fail($sformatf("hs: status %h for tag %h, completion gives %h", data, tag, expect_data));
                if (r.used)
                    fail($sformatf("hs: completion %0d gave a second status", serial));
                r.used = 1;
                if (r.command != c.serial)
                    fail($sformatf("hs: completion %0d of command %0d returned under tag %h of command %0d", serial, r.command, tag, c.serial));
                if (c.copies == 0 || r.gen != c.gen_last || r.slot != c.slot)
                    fail($sformatf("hs: tag %h completed by {%0d, %0d}, its current copy is {%0d, %0d}", tag, r.gen, r.slot, c.gen_last, c.slot));
                else if (r.side != c.side_last)
                    fail($sformatf("hs: tag %h completed from side %0d, its copy went to side %0d", tag, r.side, c.side_last));
                if (c.candidate_certain && c.candidate != serial)
                    fail($sformatf("hs: tag %h completed by %0d, completion %0d was certain to hit", tag, serial, c.candidate));
                if (r.t_accept < last_hit_accept[r.side])
                    fail($sformatf("hs: status of a side %0d completion taken at cycle %0d after one taken at %0d", r.side, r.t_accept, last_hit_accept[r.side]));
                last_hit_accept[r.side] = r.t_accept;
                hits[r.side]++;
                c.status_cpl = serial;
                retire(c, r.t_accept);
            end
        endfunction

        function bit retries_all_seen(host_command c);
            return c.error_sc == 8'h00 && c.copies > 0 && t_change_cfg < c.t_beat0 &&
                   int'(6'(c.gen_last - c.gen_first)) == int'(max_retry);
        endfunction

        // t_hit is the cycle the hit was taken, 0 for an error status
        function void retire(host_command c, int t_hit);
            c.done = 1;
            c.t_status = cycle;
            in_flight--;
            if (tag_owner.exists(c.tag) && tag_owner[c.tag] == c.serial)
                tag_owner.delete(c.tag);
            if (c.slot >= 0 && !c.slot_taken) begin
                int s;
                s = c.slot;
                gen_known[s] = 1;
                gen_value[s] = c.gen_last;
                gen_seen_reset[s] = unseen_resets;
                side_value[s] = c.side_last;
                gen_slack[s] = 0;
                if (slot_owner[s] == c.serial)
                    slot_owner[s] = -1;

                // An error may follow reissues whose copies never left, which moved the generation
                // on and left their bits set until DRAIN. At the retry limit with every reissue seen
                // there can be none, so the slot is known exactly.
                if (t_hit == 0 && !retries_all_seen(c)) begin
                    gen_slack[s] = int'(max_retry) + 1;
                    ghost[s][c.gen_last] = 1'b1;
                end
                if ((copies_out[s] | lost[s] | ghost[s]) != '0) begin
                    draining[s] = 1;
                    drain_from[s] = (t_hit != 0) ? t_hit : max2(c.t_last_copy, status_write_low());
                    drain_low[s] = drain_min_cycles();
                    drain_high[s] = drain_max_cycles();
                end
            end
            if (c.slot < 0) begin
                // a held allocation took a slot that we never saw
                for (int s = 0; s < SLOTS; s++)
                    if (slot_owner[s] < 0)
                        gen_known[s] = 0;
            end
        endfunction

        // core reset acted: every command in flight is lost
        function void core_reset();
            foreach (commands[i]) begin
                host_command c;
                c = commands[i];
                if (c.done || c.lost)
                    continue;
                c.lost = 1;
                if (c.accepted) begin
                    in_flight--;
                    if (c.slot >= 0)
                        gen_known[c.slot] = 0;
                    else
                        unseen_allocations++;
                end
            end
            unseen_resets++;
            tag_owner.delete();
            for (int s = 0; s < SLOTS; s++) begin
                slot_owner[s] = -1;
                clear_slot(s);
            end
            status_times.delete();
            foreach (cpls[k])
                cpls[k].used = 1;
            hits[0] = 0;
            hits[1] = 0;
            last_hit_accept[0] = NEVER;
            last_hit_accept[1] = NEVER;
            sent[0] = 0;
            sent[1] = 0;
            epoch++;
            reset_config();
            t_reset = cycle;
        endfunction

        // every macro was overwritten by the memory test
        function void forget_memories();
            for (int s = 0; s < SLOTS; s++)
                gen_known[s] = 0;
            for (int n = 0; n < NEXUS_COUNT; n++)
                versions[n].delete();
        endfunction

        function int outstanding();
            return in_flight;
        endfunction

        function void report_outstanding(int limit);
            int shown;
            shown = 0;
            foreach (commands[i]) begin
                host_command c;
                c = commands[i];
                if (!c.accepted || c.done || c.lost)
                    continue;
                if (shown < limit)
                    fail($sformatf("command %0d tag %h nexus %0d got no status: slot %0d, %0d copies, last {%0d} on side %0d at cycle %0d, accepted at %0d",
                        c.serial, c.tag, c.nexus, c.slot, c.copies, c.gen_last, c.side_last, c.t_last_copy, c.t_beat1));
                shown++;
            end
        endfunction

        function int drops_expected(int side);
            return sent[side] - hits[side];
        endfunction

        function bit slot_idle(int s);
            return slot_owner[s] < 0 && !draining[s];
        endfunction
    endclass

    tks_ref model = new();

endpackage

`endif
