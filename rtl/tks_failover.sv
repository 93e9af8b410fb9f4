// Failover sequencer. A scan walks the busy slots of both halves without end, skipping free slots
// a group of 32 at a time. Each slot found is read through the metadata pipeline, its nexus entry is read in
// stage N, and stage D decides reissue, hold, release, drain end or error status from the word,
// the entry, the path status and the timestamps. The decision is registered and handed to the
// bank pipeline in stage E, and queue push, cancel and status go out in stage W.
module tks_failover #(
    parameter int LOG_DEPTH = 1024
) (
    input  logic          clk,
    input  logic          reset,
    input  logic          mbist_mode,

    // path status and configuration
    input  logic [47:0]   path_up,
    output logic [47:0]   path_q,
    input  logic [1:0]    cfg_path_enable,
    input  logic [15:0]   cfg_timeout,
    input  logic [15:0]   cfg_drain,
    input  logic [1:0]    cfg_max_retry,
    input  logic [15:0]   now,
    input  logic [1023:0] busy,

    // metadata requester
    output logic          meta_req,
    output logic [9:0]    meta_slot,
    input  logic          meta_grant,
    input  logic          meta_rd_valid,
    input  logic [63:0]   meta_rd_word,
    input  logic          meta_rd_busy,
    output logic          meta_dec_write,
    output logic [63:0]   meta_dec_word,
    output logic [1:0]    meta_dec_busy,
    input  logic          meta_w_done,

    // nexus table, odd cycles
    output logic          nt_req,
    output logic [8:0]    nt_index,
    input  logic [46:0]   nt_rdata,

    // status credits and status
    output logic          credit_want,
    input  logic          credit_give,
    output logic          credit_return,
    output logic          st_valid,
    output logic [127:0]  st_data,

    // issue queues
    input  logic [1:0]    q_space,
    output logic [1:0]    q_reserve,
    output logic [1:0]    q_push,
    output logic [9:0]    q_slot,
    output logic [5:0]    q_gen,
    output logic [31:0]   q_nsid,
    output logic [4:0]    q_drive,
    output logic          q_cancel,
    output logic [9:0]    q_cancel_slot,
    output logic [5:0]    q_cancel_gen
);

    localparam logic [3:0] LAST_GROUP = 4'(LOG_DEPTH / 64 - 1);
    localparam logic [1:0] LIVE = 2'd1;
    localparam logic [1:0] HELD = 2'd2;
    localparam logic [1:0] DRAINING = 2'd3;
    localparam logic [1:0] BUSY_CLEAR = 2'b10;
    localparam logic [7:0] SC_INTERNAL_PATH = 8'h00;
    localparam logic [7:0] SC_INACCESSIBLE = 8'h02;

    // Stages E and W are tracked by the own registers below, and the top three bits of the word
    // are always zero.
    logic unused_inputs;
    assign unused_inputs = meta_w_done ^ (^meta_rd_word[63:61]);

    // the next group of 32 in scan order, skipping the unused top of each half
    function automatic logic [4:0] next_group(input logic [4:0] group);
        if (group[3:0] == LAST_GROUP) begin
            return group[4] ? 5'd0 : 5'd16;
        end
        return group + 5'd1;
    endfunction

    // path status register
    // A path change does not restart the scan. Changes faster than a pass would otherwise keep
    // the slots beyond the restart's reach from ever being visited.
    always_ff @(posedge clk) begin
        path_q <= path_up;
    end

    // scan: capture a group, then pick its first busy slot at or after the pointer
    logic [4:0]  scan_group;
    logic [31:0] scan_select;
    logic [4:0]  scan_bit;
    logic        group_valid;
    logic [31:0] group_bits;
    logic [4:0]  group_index;
    logic [31:0] group_select;
    logic [31:0] following_select;
    logic        cand_valid;
    logic [9:0]  cand_slot;
    logic        token;
    logic        start;
    logic        cand_free;
    logic        found;
    logic [4:0]  found_bit;
    logic        stay;
    logic [31:0] busy_group;

    // Operations start at least four cycles apart, so the sequencer takes at most every other odd
    // cycle of the nexus table and an AXI access there waits four cycles at most.
    logic [1:0] spacing;

    assign meta_req = cand_valid && token && !mbist_mode && spacing == 2'd0;
    assign meta_slot = cand_slot;
    assign start = meta_req && meta_grant;
    assign cand_free = !cand_valid || start;

    // The group is selected with a one-hot register, so no pointer bit drives a 1024-input mux.
    always_comb begin
        busy_group = 32'd0;
        for (int g = 0; g < 32; g++) begin
            busy_group = busy_group | ({32{scan_select[g]}} & busy[g * 32 +: 32]);
        end
    end

    always_comb begin
        found = |group_bits;
        found_bit = 5'd0;
        for (int i = 31; i >= 0; i--) begin
            if (group_bits[i]) begin
                found_bit = 5'(i);
            end
        end
        stay = found && found_bit != 5'd31;
        following_select = 32'd1 << next_group(group_index);
    end

    always_ff @(posedge clk) begin
        if (reset) begin
            scan_group <= 5'd0;
            scan_select <= 32'd1;
            scan_bit <= 5'd0;
            group_valid <= 1'b0;
            cand_valid <= 1'b0;
        end else if (!group_valid) begin
            group_valid <= 1'b1;
            if (start) begin
                cand_valid <= 1'b0;
            end
        end else if (cand_free) begin
            group_valid <= 1'b0;
            cand_valid <= found;
            if (stay) begin
                scan_group <= group_index;
                scan_select <= group_select;
                scan_bit <= found_bit + 5'd1;
            end else begin
                scan_group <= next_group(group_index);
                scan_select <= following_select;
                scan_bit <= 5'd0;
            end
        end
    end

    always_ff @(posedge clk) begin
        if (!group_valid) begin
            group_bits <= busy_group & (32'hFFFF_FFFF << scan_bit);
            group_index <= scan_group;
            group_select <= scan_select;
        end
        if (group_valid && cand_free && found) begin
            cand_slot <= {group_index, found_bit};
        end
    end

    always_ff @(posedge clk) begin
        if (reset) begin
            spacing <= 2'd0;
        end else if (start) begin
            spacing <= 2'd3;
        end else if (spacing != 2'd0) begin
            spacing <= spacing - 2'd1;
        end
    end

    // The sequencer holds its token while it scans and gives it up only for an error status.
    // Several of its operations can be in flight on one token, so an error found without a
    // token leaves the slot unchanged for the next pass.
    logic consume;

    assign credit_want = !token;
    assign credit_return = 1'b0;

    always_ff @(posedge clk) begin
        if (reset) begin
            token <= 1'b0;
        end else begin
            token <= (token && !consume) || credit_give;
        end
    end

    // stage C: word and busy bit
    logic [9:0]  c_slot;
    logic        n_valid;
    logic [9:0]  n_slot;
    logic [60:0] n_word;
    logic        n_busy;

    always_ff @(posedge clk) begin
        if (start) begin
            c_slot <= cand_slot;
        end
    end

    always_ff @(posedge clk) begin
        if (reset) begin
            n_valid <= 1'b0;
        end else begin
            n_valid <= meta_rd_valid;
        end
    end

    always_ff @(posedge clk) begin
        if (meta_rd_valid) begin
            n_slot <= c_slot;
            n_word <= meta_rd_word[60:0];
            n_busy <= meta_rd_busy;
        end
    end

    // stage N: nexus read and age tests
    logic [15:0] n_age;
    logic        d_valid;
    logic [9:0]  d_slot;
    logic [44:0] d_word;
    logic        d_busy;
    logic        d_timed_out;
    logic        d_drained;
    logic        d_at_limit;

    assign nt_req = n_valid && n_busy;
    assign nt_index = n_word[23:15];
    assign n_age = now - n_word[60:45];

    always_ff @(posedge clk) begin
        if (reset) begin
            d_valid <= 1'b0;
        end else begin
            d_valid <= n_valid;
        end
    end

    always_ff @(posedge clk) begin
        if (n_valid) begin
            d_slot <= n_slot;
            d_word <= n_word[44:0];
            d_busy <= n_busy;
            d_timed_out <= n_age >= cfg_timeout;
            d_drained <= n_age >= cfg_drain;
            d_at_limit <= n_word[10:9] >= cfg_max_retry;
        end
    end

    // stage D: fields of the word
    logic [5:0]  gen;
    logic        side;
    logic [1:0]  state;
    logic [1:0]  retries;
    logic [3:0]  outstanding;
    logic        copy;
    logic        is_live;
    logic        is_held;
    logic        is_draining;
    logic [1:0]  retries_next;

    assign gen = d_word[5:0];
    assign side = d_word[6];
    assign state = d_word[8:7];
    assign retries = d_word[10:9];
    assign outstanding = d_word[14:11];
    assign copy = outstanding[0];
    assign is_live = d_busy && state == LIVE;
    assign is_held = d_busy && state == HELD;
    assign is_draining = d_busy && state == DRAINING;
    assign retries_next = is_live ? retries + 2'd1 : retries + {1'b0, copy};

    // stage D: nexus entry and path usability
    logic [31:0] entry_nsid;
    logic [4:0]  entry_drive;
    logic [3:0]  entry_alua_a;
    logic [3:0]  entry_alua_b;
    logic        entry_pref;
    logic        entry_valid;
    logic [31:0] up_a;
    logic [31:0] up_b;
    logic        usable_a;
    logic        usable_b;

    assign entry_nsid = nt_rdata[31:0];
    assign entry_drive = nt_rdata[36:32];
    assign entry_alua_a = nt_rdata[40:37];
    assign entry_alua_b = nt_rdata[44:41];
    assign entry_pref = nt_rdata[45];
    assign entry_valid = nt_rdata[46];

    // Drive numbers 24 to 31 select a zero bit, so such an entry is never usable.
    assign up_a = {8'd0, path_q[23:0]};
    assign up_b = {8'd0, path_q[47:24]};
    assign usable_a = entry_valid && cfg_path_enable[0] && up_a[entry_drive] && entry_alua_a < 4'd2;
    assign usable_b = entry_valid && cfg_path_enable[1] && up_b[entry_drive] && entry_alua_b < 4'd2;

    // stage D: decision
    // Every outcome is worked out for all eight values of the three late inputs (usable A,
    // usable B, preferred side), and the entry read from the nexus macro only picks one of them.
    logic [7:0] out_reissue;
    logic [7:0] out_target;
    logic [7:0] out_hold;
    logic [7:0] out_fail;
    logic [7:0] out_fail_time;

    always_comb begin
        for (int k = 0; k < 8; k++) begin
            logic case_a;
            logic case_b;
            logic case_pref;
            logic usable_own;
            logic usable_other;
            logic usable_pref;
            logic usable_alternate;
            logic live_act;
            logic live_to_other;
            logic live_to_own;
            logic held_target;
            logic target;
            logic want;
            case_a = k[0];
            case_b = k[1];
            case_pref = k[2];
            usable_own = side ? case_b : case_a;
            usable_other = side ? case_a : case_b;
            usable_pref = case_pref ? case_b : case_a;
            usable_alternate = case_pref ? case_a : case_b;

            live_act = is_live && (!usable_own || d_timed_out);
            live_to_other = live_act && !d_at_limit && usable_other;
            live_to_own = live_act && !d_at_limit && !usable_other && d_timed_out && usable_own;
            held_target = usable_pref || usable_alternate;

            target = is_held ? (usable_pref ? case_pref : !case_pref) : (live_to_other ? !side : side);
            want = live_to_other || live_to_own || (is_held && held_target && !(copy && d_at_limit));

            // Without a reserved queue entry the reissue is skipped and the slot is left as it is.
            out_reissue[k] = want && q_space[target];
            out_target[k] = target;
            out_hold[k] = live_act && !d_at_limit && !usable_other && !(d_timed_out && usable_own);
            out_fail_time[k] = is_held && !held_target && d_timed_out;
            out_fail[k] = token && ((live_act && d_at_limit) || (is_held && held_target && copy && d_at_limit) || out_fail_time[k]);
        end
    end

    logic [2:0] late;
    logic       reissue;
    logic       target_side;
    logic       live_hold;
    logic       fail;
    logic       fail_time;
    logic       fail_drain;
    logic       drain_done;

    assign late = {entry_pref, usable_b, usable_a};
    assign reissue = out_reissue[late];
    assign target_side = out_target[late];
    assign live_hold = out_hold[late];
    assign fail = out_fail[late];
    assign fail_time = out_fail_time[late];
    assign consume = d_valid && fail;
    assign fail_drain = fail && outstanding != 4'd0;
    assign drain_done = is_draining && d_drained;

    // stage D: new word
    logic [63:0] reissue_word;
    logic [63:0] hold_word;
    logic [63:0] fail_word;

    // A reissue moves every outstanding copy one generation back and adds the new one at bit 0.
    // An error keeps the mask, so the copy that was current still has to come back or drain.
    assign reissue_word = {3'b000, now, d_word[44:29], entry_drive, d_word[23:15], outstanding[2:0], 1'b1,
                           retries_next, LIVE, target_side, gen + 6'd1};
    assign hold_word = {3'b000, now, d_word[44:9], HELD, d_word[6:0]};
    assign fail_word = {3'b000, now, d_word[44:9], DRAINING, d_word[6:0]};

    // stage E: registered decision
    logic [1:0] e_reserve;
    logic       e_cancel;
    logic       e_fail;
    logic [9:0] e_slot;
    logic [5:0] e_gen;
    logic [31:0] e_nsid;
    logic [4:0] e_drive;
    logic [7:0] e_fail_code;
    logic [15:0] e_tag;

    always_ff @(posedge clk) begin
        if (reset) begin
            meta_dec_write <= 1'b0;
            meta_dec_busy <= 2'b00;
            e_reserve <= 2'b00;
            e_cancel <= 1'b0;
            e_fail <= 1'b0;
        end else begin
            meta_dec_write <= d_valid && (reissue || live_hold || fail_drain);
            meta_dec_busy <= d_valid && ((fail && !fail_drain) || drain_done) ? BUSY_CLEAR : 2'b00;
            e_reserve <= 2'b00;
            e_reserve[target_side] <= d_valid && reissue;
            e_cancel <= d_valid && (reissue || fail);
            e_fail <= d_valid && fail;
        end
    end

    always_ff @(posedge clk) begin
        if (d_valid) begin
            if (reissue) begin
                meta_dec_word <= reissue_word;
            end else if (live_hold) begin
                meta_dec_word <= hold_word;
            end else begin
                meta_dec_word <= fail_word;
            end
            e_slot <= d_slot;
            e_gen <= gen;
            e_nsid <= entry_nsid;
            e_drive <= entry_drive;
            e_fail_code <= fail_time ? SC_INACCESSIBLE : SC_INTERNAL_PATH;
            e_tag <= d_word[44:29];
        end
    end

    // The queue space was seen in stage D with a margin of three entries. Ingress can reserve in
    // that cycle and again in this one, and the reservation here still finds room.
    assign q_reserve = e_reserve;

    // stage W: queue push, cancel and status
    always_ff @(posedge clk) begin
        if (reset) begin
            q_push <= 2'b00;
            q_cancel <= 1'b0;
            st_valid <= 1'b0;
        end else begin
            q_push <= e_reserve;
            q_cancel <= e_cancel;
            st_valid <= e_fail;
        end
    end

    always_ff @(posedge clk) begin
        q_slot <= e_slot;
        q_gen <= e_gen + 6'd1;
        q_nsid <= e_nsid;
        q_drive <= e_drive;
        q_cancel_slot <= e_slot;
        q_cancel_gen <= e_gen;
        st_data <= {1'b0, 1'b0, 2'b00, 3'h3, e_fail_code, 1'b0, e_tag, 96'd0};
    end

endmodule
