// Host and controller models of the replay engine testbench
`ifndef TKS_BENCH_PKG_SV
`define TKS_BENCH_PKG_SV

package tks_bench_pkg;
    import tks_ref_pkg::*;

    // what a controller does with a copy
    localparam int POLICY_NORMAL = 0;
    localparam int POLICY_HOLD   = 1;
    localparam int POLICY_NEVER  = 2;
    localparam int POLICY_DELAY  = 3;
    localparam int POLICY_LATE   = 4;

    typedef struct {
        int           due;
        logic [127:0] data;
        int           command;
        bit           survive;
    } pending_cpl_t;

    // one queue engine of controller A or B
    class tks_controller;
        int    side;
        string name;

        // knobs
        int    buffer = 8;
        int    credit_delay_min = 1;
        int    credit_delay_max = 6;
        bit    credit_stall;
        int    cpl_delay_min = 20;
        int    cpl_delay_max = 80;
        int    percent_duplicate;
        int    percent_lost;
        int    percent_late;
        int    late_delay = 3000;
        int    percent_valid_gap;
        int    credits_in_init;
        int    policy [int];
        int    policy_delay [int];
        int    policy_copies [int];
        int    late_drives;
        bit    judge;

        // state
        bit            seen_init;
        int            credits_given;
        int            commands_taken;
        int            init_credits;
        int            credit_due [$];
        bit            beat0_pending;
        logic [255:0]  beat0;
        logic [4:0]    drive0;
        pending_cpl_t  queue [$];
        pending_cpl_t  held [$];
        bit            cq_valid;
        logic [127:0]  cq_data;
        int            cq_command;
        bit            cq_survive;
        bit            credit;
        int            received;
        int            last_serial;
        logic [15:0]   last_cid;
        int            copies_of [int];
        logic [15:0]   cid_of [int];
        int            t_received [int];
        int            accepted_cycles [$];

        function new(int which);
            side = which;
            name = which ? "B" : "A";
        endfunction

        // completion entry for a copy with identifier cid
        function logic [127:0] make_cpl(logic [15:0] cid);
            logic [127:0] d;
            logic [7:0]   sc;
            d[31:0] = cpl_serial;
            cpl_serial++;
            d[63:32] = $urandom;
            d[95:64] = $urandom;
            case ($urandom % 4)
                0: sc = 8'h02;
                1: sc = 8'h80;
                default: sc = 8'h00;
            endcase
            d[127:96] = {1'($urandom), 1'b0, 2'b00, 3'h0, sc, 1'($urandom), cid};
            return d;
        endfunction

        function void schedule(int due, logic [15:0] cid, int command);
            pending_cpl_t p;
            p.due = due;
            p.data = make_cpl(cid);
            p.command = command;
            p.survive = 0;
            queue.push_back(p);
        endfunction

        // completion for any identifier, used for stale and stray cases
        function void inject(logic [15:0] cid, int command, int delay, bit survive);
            pending_cpl_t p;
            p.due = cycle + delay;
            p.data = make_cpl(cid);
            p.command = command;
            p.survive = survive;
            queue.push_back(p);
        endfunction

        function void release_held();
            foreach (held[i]) begin
                held[i].due = cycle;
                queue.push_back(held[i]);
            end
            held.delete();
        endfunction

        // Completions in descending slot order cross the sequencer's ascending scan only once.
        function void release_held_descending();
            held.rsort(h) with (int'(h.data[105:96]));
            release_held();
        endfunction

        // release the held completions of one command
        function void release_command(int command);
            for (int i = held.size() - 1; i >= 0; i--)
                if (held[i].command == command) begin
                    held[i].due = cycle;
                    queue.push_back(held[i]);
                    held.delete(i);
                end
        endfunction

        // release the held completion of one copy, named by its generation
        function void release_copy(int command, logic [5:0] gen);
            for (int i = held.size() - 1; i >= 0; i--)
                if (held[i].command == command && held[i].data[111:106] == gen) begin
                    held[i].due = cycle;
                    queue.push_back(held[i]);
                    held.delete(i);
                end
        endfunction

        function int outstanding();
            return queue.size() + held.size() + (cq_valid ? 1 : 0);
        endfunction

        function int drive_of(int serial);
            return int'(model.current_entry(int'(model.commands[serial].nexus)).hi[4:0]);
        endfunction

        function void received_command(int serial, logic [15:0] cid);
            int p;
            int delay;
            received++;
            last_serial = serial;
            last_cid = cid;
            cid_of[serial] = cid;
            t_received[serial] = cycle;
            if (copies_of.exists(serial))
                copies_of[serial]++;
            else
                copies_of[serial] = 1;
            credit_due.push_back(cycle + int'(random_range(credit_delay_min, credit_delay_max)));
            if (serial < 0)
                return;
            p = policy.exists(serial) ? policy[serial] : POLICY_NORMAL;
            if (policy_copies.exists(serial)) begin
                if (policy_copies[serial] <= 0)
                    p = POLICY_NORMAL;
                policy_copies[serial]--;
            end
            if (p == POLICY_NORMAL && late_drives[drive_of(serial)])
                p = POLICY_LATE;
            case (p)
                POLICY_HOLD: begin
                    pending_cpl_t h;
                    h.due = 0;
                    h.data = make_cpl(cid);
                    h.command = serial;
                    h.survive = 0;
                    held.push_back(h);
                end
                POLICY_NEVER: ;
                POLICY_DELAY: schedule(cycle + policy_delay[serial], cid, serial);
                POLICY_LATE: schedule(cycle + late_delay, cid, serial);
                default: begin
                    if (int'($urandom % 100) < percent_lost)
                        return;
                    if (int'($urandom % 100) < percent_late)
                        delay = late_delay + int'($urandom % 200);
                    else
                        delay = int'(random_range(cpl_delay_min, cpl_delay_max));
                    schedule(cycle + delay, cid, serial);
                    if (int'($urandom % 100) < percent_duplicate)
                        schedule(cycle + delay + int'(random_range(1, 60)), cid, serial);
                end
            endcase
        endfunction

        // link reset: the buffer is emptied and outstanding commands retire silently
        function void link_reset();
            for (int i = queue.size() - 1; i >= 0; i--)
                if (!queue[i].survive)
                    queue.delete(i);
            held.delete();
            credit_due.delete();
            beat0_pending = 0;
            credits_given = 0;
            commands_taken = 0;
            init_credits = buffer;
            if (cq_valid && !cq_survive)
                cq_valid = 0;
        endfunction

        // One clock edge: sampled outputs of the block in, next inputs out. init_next is sqx_init as
        // the reset windows give it for the cycle that the credit pulse is presented in.
        function void tick(bit init, bit init_next, bit sq_valid, logic [255:0] sq_data, bit sq_last, logic [4:0] sq_drive,
                           bit cq_ready, output bit accepted, output logic [127:0] accepted_data,
                           output int accepted_command);
            accepted = 0;
            accepted_data = '0;
            accepted_command = -1;

            // completion handshake of the ending cycle
            if (cq_valid && cq_ready) begin
                accepted = 1;
                accepted_data = cq_data;
                accepted_command = cq_command;
                accepted_cycles.push_back(cycle);
                cq_valid = 0;
            end

            // link reset handshake
            if (init) begin
                if (judge && sq_valid)
                    fail($sformatf("sq%s: command sent while sq%s_init is high", side ? "b" : "a", side ? "b" : "a"));
                seen_init = 1;
                link_reset();
            end
            // submissions
            if (!init && seen_init) begin
                if (sq_valid && !beat0_pending) begin
                    if (sq_last)
                        fail($sformatf("sq%s: beat 0 with last set", side ? "b" : "a"));
                    if (commands_taken >= credits_given)
                        fail($sformatf("sq%s: command %0d started with %0d credits given", side ? "b" : "a", commands_taken + 1, credits_given));
                    beat0 = sq_data;
                    drive0 = sq_drive;
                    beat0_pending = 1;
                end else if (sq_valid) begin
                    int serial;
                    if (!sq_last)
                        fail($sformatf("sq%s: beat 1 without last", side ? "b" : "a"));
                    if (sq_drive != drive0)
                        fail($sformatf("sq%s: drive changed between beats", side ? "b" : "a"));
                    beat0_pending = 0;
                    commands_taken++;
                    serial = model.sq_command(side, beat0, sq_data, drive0);
                    received_command(serial, beat0[31:16]);
                end else if (beat0_pending) begin
                    fail($sformatf("sq%s: beat 1 missing after beat 0", side ? "b" : "a"));
                    beat0_pending = 0;
                end
            end

            // credit pulses
            credit = 0;
            if (init_next) begin
                if (credits_in_init == 1)
                    credit = 1'($urandom);
                else if (credits_in_init == 2)
                    credit = 1;
            end else if (seen_init) begin
                if (init_credits > 0) begin
                    credit = 1;
                    init_credits--;
                    credits_given++;
                end else if (!credit_stall && credit_due.size() > 0 && credit_due[0] <= int'(cycle)) begin
                    credit = 1;
                    void'(credit_due.pop_front());
                    credits_given++;
                end
            end

            // next completion
            if (!cq_valid && queue.size() > 0 && !(percent_valid_gap > 0 && int'($urandom % 100) < percent_valid_gap)) begin
                int best;
                best = -1;
                foreach (queue[i])
                    if (queue[i].due <= int'(cycle) && (best < 0 || queue[i].due < queue[best].due))
                        best = i;
                if (best >= 0) begin
                    cq_valid = 1;
                    cq_data = queue[best].data;
                    cq_command = queue[best].command;
                    cq_survive = queue[best].survive;
                    queue.delete(best);
                end
            end
        endfunction
    endclass

    // host side: translated commands in, status out
    class tks_host;
        // knobs
        bit    run;
        int    percent_idle;
        int    percent_beat_gap;
        int    beat_gap_max = 8;
        int    nexus_pool [$];
        int    max_in_flight = 900;
        int    limit = -1;
        int    resume_gap = -1;

        // state
        host_command directed [$];
        host_command current;
        bit          beat;
        bit          orphan;
        int          gap;
        bit          valid;
        logic [255:0] data;
        bit          last;
        logic [8:0]  nexus;
        logic [15:0] tag;
        int          sent;
        int          t_accept [$];

        function logic [15:0] free_tag();
            logic [15:0] t;
            do
                t = 16'($urandom) | model.fault_tag_bit;
            while (!model.tag_free(t));
            return t;
        endfunction

        function host_command make(int n);
            host_command c;
            logic [15:0] t;
            t = free_tag();
            c = model.new_command(t, 9'(n));
            return c;
        endfunction

        // directed command, sent ahead of random ones
        function host_command push(int n);
            host_command c;
            c = make(n);
            directed.push_back(c);
            return c;
        endfunction

        // With resume_gap at 0 or more, a command whose beat 0 was taken keeps its beat 1, which
        // goes out resume_gap cycles later (or stays valid with 0) as a beat of no command.
        function void abort();
            if (current != null)
                model.host_abort(current);
            if (resume_gap >= 0 && current != null && beat) begin
                orphan = 1;
                valid = valid && resume_gap == 0;
                gap = valid ? 0 : resume_gap;
            end else begin
                current = null;
                beat = 0;
                valid = 0;
            end
            foreach (directed[i])
                model.host_abort(directed[i]);
            directed.delete();
        endfunction

        function void fetch();
            int pick;
            if (directed.size() > 0) begin
                current = directed.pop_front();
                return;
            end
            if (!run || nexus_pool.size() == 0 || model.in_flight >= max_in_flight || (limit >= 0 && sent >= limit))
                return;
            pick = int'($urandom % nexus_pool.size());
            current = make(nexus_pool[pick]);
        endfunction

        function bit busy();
            if (current != null)
                return 1;
            return directed.size() > 0;
        endfunction

        function void tick(bit ready);
            if (valid && ready) begin
                if (!beat) begin
                    model.host_beat0(current);
                    beat = 1;
                    if (current.beat_gap > 0)
                        gap = current.beat_gap;
                    else if (percent_beat_gap > 0 && int'($urandom % 100) < percent_beat_gap)
                        gap = int'(random_range(1, beat_gap_max));
                end else if (orphan) begin
                    orphan = 0;
                    current = null;
                    beat = 0;
                end else begin
                    model.host_beat1(current);
                    t_accept.push_back(cycle);
                    sent++;
                    current = null;
                    beat = 0;
                    if (percent_idle > 0 && int'($urandom % 100) < percent_idle)
                        gap = int'(random_range(1, 6));
                end
            end

            // nested on purpose: Verilator 5.046 takes "handle == null && x" as true here
            if (gap == 0)
                if (current == null)
                    fetch();

            valid = 0;
            if (gap > 0) begin
                gap--;
            end else if (current != null) begin
                valid = 1;
                last = beat;
                data = beat ? current.sqe[511:256] : current.sqe[255:0];
                nexus = beat ? 9'($urandom) : current.nexus;
                tag = beat ? 16'($urandom) : current.tag;
            end
        endfunction
    endclass

    // Test-mode traffic
    // With test_mode at 1 every macro returns r_wdata ^ {replicated r_addr} ^ {r_we ^ r_ce} of its
    // own pins in the cycle of its read data. Only a pair of data lanes written in that cycle has a
    // defined result: the written beat with the row repeated in every byte, the same in both lanes.
    class tks_test_traffic;
        // knobs
        bit           run;
        int           percent_idle = 10;
        logic [8:0]   nexus;

        // commands whose two beats the block took
        logic [511:0] taken [$];

        // host side
        logic [511:0] current;
        bit           have_current;
        bit           beat;
        int           gap;
        bit           valid;
        logic [255:0] data;
        bit           last;
        logic [15:0]  tag;

        // controller side
        bit           credit [2];
        int           credits_given [2];
        int           received [2];
        bit           beat0_pending [2];
        logic [9:0]   read_slot [2];

        // lane pairs checked, by data bank and beat
        int           checked [4][2];
        int           unmatched;
        int           beats [2];

        function new();
            foreach (checked[b, k])
                checked[b][k] = 0;
            unmatched = 0;
            beats[0] = 0;
            beats[1] = 0;
            run = 0;
        endfunction

        function void start_round();
            taken.delete();
            have_current = 0;
            beat = 0;
            gap = 0;
            valid = 0;
            for (int x = 0; x < 2; x++) begin
                credit[x] = 0;
                credits_given[x] = 0;
                received[x] = 0;
                beat0_pending[x] = 0;
            end
            run = 1;
        endfunction

        function void host_tick(bit ready);
            if (valid && ready) begin
                if (!beat) begin
                    beat = 1;
                end else begin
                    taken.push_back(current);
                    have_current = 0;
                    beat = 0;
                    if (int'($urandom % 100) < percent_idle)
                        gap = int'(random_range(1, 4));
                end
            end

            if (gap == 0 && !have_current && run) begin
                for (int w = 0; w < 16; w++)
                    current[32 * w +: 32] = $urandom;
                tag = 16'($urandom);
                have_current = 1;
            end

            valid = 0;
            if (gap > 0) begin
                gap--;
            end else if (have_current) begin
                valid = 1;
                last = beat;
                data = beat ? current[511:256] : current[255:0];
            end
        endfunction

        // A lane that differs from a taken beat by one repeated byte names a write. Its partner lane
        // must show the same beat and row, and the row must be one that a slot in use has (below
        // LOG_DEPTH / 4). CDW0 bits 31:16 and CDW1 are rewritten on the way out and not compared.
        function void check_beat(int x, int b, logic [255:0] d);
            logic [255:0] shown;
            logic [255:0] difference;
            logic [255:0] pattern;
            int           bank;
            shown = '1;
            if (b == 0)
                shown[63:16] = '0;
            bank = int'({read_slot[x][9], read_slot[x][0]});
            foreach (taken[i]) begin
                difference = (d ^ taken[i][256 * b +: 256]) & shown;
                for (int l = 0; l < 2; l++) begin
                    pattern = {32{difference[128 * l +: 8]}} & shown;
                    if (difference[128 * l +: 128] == pattern[128 * l +: 128]) begin
                        if (difference != pattern)
                            fail($sformatf("test mode: sq%s beat %0d of slot %0d (data bank %0d): lane %0d holds beat %0d of command %0d of the round under row %h, lane %0d does not",
                                x ? "b" : "a", b, read_slot[x], bank, 2 * b + l, b, i, difference[128 * l +: 8], 2 * b + 1 - l));
                        else if (int'(difference[7:0]) >= LOG_DEPTH / 4)
                            fail($sformatf("test mode: sq%s beat %0d of slot %0d (data bank %0d): lanes %0d and %0d hold beat %0d of command %0d of the round under row %h, which no slot in use has",
                                x ? "b" : "a", b, read_slot[x], bank, 2 * b, 2 * b + 1, b, i, difference[7:0]));
                        checked[bank][b]++;
                        return;
                    end
                end
            end
            unmatched++;
        endfunction

        // submissions and credits
        function void side_tick(int x, bit init, bit sq_valid, logic [255:0] sq_data, bit sq_last);
            if (init) begin
                credits_given[x] = 0;
                received[x] = 0;
                beat0_pending[x] = 0;
                credit[x] = 0;
                return;
            end
            if (sq_valid && !beat0_pending[x]) begin
                read_slot[x] = sq_data[25:16];
                beats[x]++;
                check_beat(x, 0, sq_data);
                beat0_pending[x] = 1;
            end else if (sq_valid) begin
                if (!sq_last)
                    fail($sformatf("test mode: sq%s beat 1 without last", x ? "b" : "a"));
                beats[x]++;
                check_beat(x, 1, sq_data);
                beat0_pending[x] = 0;
                received[x]++;
            end
            credit[x] = credits_given[x] < received[x] + 8;
            if (credit[x])
                credits_given[x]++;
        endfunction
    endclass

endpackage

`endif
