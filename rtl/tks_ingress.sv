// Command ingress: a buffer of four commands, the nexus lookup and path choice, the write of the
// entry into the data store, and the allocation of the slot by one metadata read-modify-write.
// A command is looked up once both beats are in, then takes the allocator's candidate and
// writes its beats in the next two cycles, which keeps the store port at the host rate whatever
// the metadata banks do. The allocation itself waits in a short queue for its issue queue entry
// and its bank grant, and can win back lost cycles with grants in consecutive cycles.
module tks_ingress (
    input  logic            clk,
    input  logic            reset,
    input  logic            ready_reset,
    input  logic            mbist_mode,
    input  logic            cfg_ingress_enable,
    input  logic [1:0]      cfg_path_enable,
    input  logic [47:0]     path_q,
    input  logic [15:0]     now,

    input  logic            hc_valid,
    output logic            hc_ready,
    input  logic [255:0]    hc_data,
    input  logic            hc_last,
    input  logic [8:0]      hc_nexus,
    input  logic [15:0]     hc_tag,

    input  logic            nt_phase,
    output logic            nt_req,
    output logic [8:0]      nt_index,
    input  logic [46:0]     nt_rdata,

    input  logic [1:0]      cand_valid,
    input  logic [1:0][9:0] cand_slot,
    output logic [1:0]      cand_take,

    output logic            meta_req,
    output logic [9:0]      meta_slot,
    input  logic            meta_grant,
    input  logic            meta_rd_valid,
    // Allocation writes the whole word and only takes the previous generation from it.
    /* verilator lint_off UNUSEDSIGNAL */
    input  logic [63:0]     meta_rd_word,
    /* verilator lint_on UNUSEDSIGNAL */
    output logic            meta_dec_write,
    output logic [63:0]     meta_dec_word,
    output logic [1:0]      meta_dec_busy,
    input  logic            meta_w_done,

    input  logic [1:0]      q_space,
    output logic [1:0]      q_reserve,
    output logic [1:0]      q_push,
    output logic [9:0]      q_slot,
    output logic [5:0]      q_gen,
    output logic [31:0]     q_nsid,
    output logic [4:0]      q_drive,

    output logic            dw_valid,
    output logic [1:0]      dw_bank,
    output logic            dw_pair,
    output logic [7:0]      dw_row,
    output logic [255:0]    dw_data,

    // data store read of each side's sender
    input  logic [1:0]      sender_read,
    input  logic [1:0]      sender_pair
);

    localparam logic [1:0] STATE_LIVE = 2'd1;
    localparam logic [1:0] STATE_HELD = 2'd2;
    localparam int         ALLOC_DEPTH = 8;

    // host buffer: beat register {entry, beat}
    logic [7:0][255:0] beat_data;
    logic [3:0][8:0]   cmd_nexus;
    logic [3:0][15:0]  cmd_tag;
    logic [7:0]        occupied;
    logic [2:0]        write_ptr;
    logic              accept;
    logic              keep;

    // per command state
    logic [3:0]        need_lookup;
    logic [3:0]        looked;
    logic [3:0]        cmd_side;
    logic [3:0]        cmd_held;
    logic [3:0][31:0]  cmd_nsid;
    logic [3:0][4:0]   cmd_drive;

    // lookup
    logic [1:0]        lookup_ptr;
    logic              lookup_go;
    logic              lookup_q;
    logic [1:0]        lookup_entry;
    logic              entry_valid;
    logic              entry_pref;
    logic [3:0]        entry_alua_a;
    logic [3:0]        entry_alua_b;
    logic [4:0]        entry_drive;
    logic [23:0]       path_a;
    logic [23:0]       path_b;
    logic [1:0]        usable;
    logic              choose_side;
    logic              choose_held;

    // the stored command's beats are written in the two cycles after the take
    logic [1:0]        store_ptr;
    logic              store_side;
    logic              pick_half;
    logic              room;
    logic              take;
    logic [1:0]        dw_entry;
    logic              dw_second;
    logic              first_pair;
    logic              next_write;
    logic [2:0]        next_write_index;
    logic [7:0]        occupied_next;
    logic [2:0]        write_ptr_next;

    // command on its way from the store write to the allocation queue
    logic [9:0]        st_slot;
    logic              st_side;
    logic              st_held;
    logic [31:0]       st_nsid;
    logic [4:0]        st_drive;
    logic [15:0]       st_tag;
    logic [8:0]        st_nexus;

    // allocation queue
    logic [ALLOC_DEPTH-1:0][9:0]  aq_slot;
    logic [ALLOC_DEPTH-1:0]       aq_side;
    logic [ALLOC_DEPTH-1:0]       aq_held;
    logic [ALLOC_DEPTH-1:0][31:0] aq_nsid;
    logic [ALLOC_DEPTH-1:0][4:0]  aq_drive;
    logic [ALLOC_DEPTH-1:0][15:0] aq_tag;
    logic [ALLOC_DEPTH-1:0][8:0]  aq_nexus;
    logic [2:0]        aq_head;
    logic [2:0]        aq_tail;
    logic [3:0]        aq_count;
    logic              aq_push;
    logic              head_valid;
    logic              head_side;
    logic              head_held;
    logic              head_reserved;
    logic              queue_ok;
    logic              grant;

    // metadata operation stages after the grant
    logic              op_c_valid;
    logic [9:0]        op_c_slot;
    logic              op_c_side;
    logic              op_c_held;
    logic [31:0]       op_c_nsid;
    logic [4:0]        op_c_drive;
    logic [15:0]       op_c_tag;
    logic [8:0]        op_c_nexus;
    logic [5:0]        new_gen;
    logic [4:0]        op_valid;
    logic [4:0][9:0]   op_slot;
    logic [4:0][5:0]   op_gen;
    logic [4:0]        op_side;
    logic [4:0]        op_held;
    logic [4:0][31:0]  op_nsid;
    logic [4:0][4:0]   op_drive;

    // beat capture
    // A beat whose hc_last does not match its position is taken and dropped. After a core reset
    // inside a command, the second beat would otherwise start a new command and shift every
    // later one by a beat. Its data may still land in the free beat register, which nothing reads.
    assign accept = hc_valid && hc_ready;
    assign keep   = accept && (hc_last == write_ptr[0]);

    always_ff @(posedge clk) begin
        if (accept) begin
            beat_data[write_ptr] <= hc_data;
            if (!write_ptr[0]) begin
                cmd_nexus[write_ptr[2:1]] <= hc_nexus;
                cmd_tag[write_ptr[2:1]]   <= hc_tag;
            end
        end
    end

    // ready for the next cycle
    // A beat register can take a new beat in the cycle its old beat goes to the data store,
    // so the write scheduled for the next cycle counts as free space.
    assign next_write       = take || (dw_valid && !dw_second);
    assign next_write_index = take ? {store_ptr, first_pair} : {dw_entry, !dw_pair};
    assign write_ptr_next   = write_ptr + 3'(keep);

    always_comb begin
        occupied_next = occupied;
        if (dw_valid) begin
            occupied_next[{dw_entry, dw_pair}] = 1'b0;
        end
        if (keep) begin
            occupied_next[write_ptr] = 1'b1;
        end
    end

    always_ff @(posedge clk) begin
        if (reset) begin
            occupied  <= '0;
            write_ptr <= '0;
            hc_ready  <= 1'b0;
        end else begin
            occupied  <= occupied_next;
            write_ptr <= write_ptr_next;
            hc_ready  <= !ready_reset && cfg_ingress_enable && !mbist_mode &&
                         (!occupied_next[write_ptr_next] || (next_write && (next_write_index == write_ptr_next)));
        end
    end

    // nexus lookup on even cycles, once both beats are in
    assign lookup_go = need_lookup[lookup_ptr] && !nt_phase;
    assign nt_req    = lookup_go;
    assign nt_index  = cmd_nexus[lookup_ptr];

    // path choice from the entry read in the cycle after the lookup
    assign entry_valid  = nt_rdata[46];
    assign entry_pref   = nt_rdata[45];
    assign entry_alua_b = nt_rdata[44:41];
    assign entry_alua_a = nt_rdata[40:37];
    assign entry_drive  = nt_rdata[36:32];

    assign path_a = path_q[23:0];
    assign path_b = path_q[47:24];

    always_comb begin
        usable[0] = entry_valid && cfg_path_enable[0] && (entry_drive < 5'd24) &&
                    path_a[entry_drive] && (entry_alua_a <= 4'd1);
        usable[1] = entry_valid && cfg_path_enable[1] && (entry_drive < 5'd24) &&
                    path_b[entry_drive] && (entry_alua_b <= 4'd1);
    end

    assign choose_held = !usable[0] && !usable[1];
    assign choose_side = usable[entry_pref] ? entry_pref : (usable[!entry_pref] ? !entry_pref : entry_pref);

    always_ff @(posedge clk) begin
        if (reset) begin
            need_lookup <= '0;
            looked      <= '0;
            lookup_ptr  <= '0;
            lookup_q    <= 1'b0;
        end else begin
            if (keep && write_ptr[0]) begin
                need_lookup[write_ptr[2:1]] <= 1'b1;
            end
            if (lookup_go) begin
                need_lookup[lookup_ptr] <= 1'b0;
                lookup_ptr              <= lookup_ptr + 2'd1;
            end
            lookup_q <= lookup_go;
            if (lookup_q) begin
                looked[lookup_entry] <= 1'b1;
            end
            if (take) begin
                looked[store_ptr] <= 1'b0;
            end
        end
    end

    always_ff @(posedge clk) begin
        if (lookup_go) begin
            lookup_entry <= lookup_ptr;
        end
        if (lookup_q) begin
            cmd_side[lookup_entry]  <= choose_side;
            cmd_held[lookup_entry]  <= choose_held;
            cmd_nsid[lookup_entry]  <= nt_rdata[31:0];
            cmd_drive[lookup_entry] <= entry_drive;
        end
    end

    // slot take and data store write
    // The take waits while the first beat of the previous command is being written, because its
    // second beat owns the port in the next cycle. The allocation queue must have room for the
    // command.
    assign store_side = cmd_side[store_ptr];
    assign pick_half  = cand_valid[store_side] ? store_side : !store_side;
    assign room       = {1'b0, aq_count} + {4'b0000, dw_valid} < 5'(ALLOC_DEPTH);
    assign take       = looked[store_ptr] && cand_valid[pick_half] && room && !(dw_valid && !dw_second);

    // The first beat written is the one whose lane pair the sender of the command's side does not
    // read in the next cycle. A sender on lanes 0-1 moves to lanes 2-3, and one that is idle or on
    // lanes 2-3 starts its next slot on lanes 0-1. Writes and reads then alternate out of step.
    assign first_pair = !sender_read[store_side] || sender_pair[store_side];

    assign cand_take[0] = take && !pick_half;
    assign cand_take[1] = take && pick_half;

    always_ff @(posedge clk) begin
        if (reset) begin
            store_ptr <= '0;
            dw_valid  <= 1'b0;
            dw_pair   <= 1'b0;
            dw_second <= 1'b0;
        end else begin
            if (take) begin
                store_ptr <= store_ptr + 2'd1;
            end
            dw_valid  <= take || (dw_valid && !dw_second);
            dw_second <= !take && dw_valid && !dw_second;
            if (take) begin
                dw_pair <= first_pair;
            end else if (dw_valid && !dw_second) begin
                dw_pair <= !dw_pair;
            end
        end
    end

    always_ff @(posedge clk) begin
        if (take) begin
            dw_entry <= store_ptr;
            dw_bank  <= {cand_slot[pick_half][9], cand_slot[pick_half][0]};
            dw_row   <= cand_slot[pick_half][8:1];
            st_slot  <= cand_slot[pick_half];
            st_side  <= store_side;
            st_held  <= cmd_held[store_ptr];
            st_nsid  <= cmd_nsid[store_ptr];
            st_drive <= cmd_drive[store_ptr];
            st_tag   <= cmd_tag[store_ptr];
            st_nexus <= cmd_nexus[store_ptr];
        end
    end

    assign dw_data = beat_data[{dw_entry, dw_pair}];

    // allocation queue, entered as the second beat is written
    assign aq_push    = dw_valid && dw_second;
    assign head_valid = aq_count != 4'd0;
    assign head_side  = aq_side[aq_head];
    assign head_held  = aq_held[aq_head];

    always_ff @(posedge clk) begin
        if (aq_push) begin
            aq_slot[aq_tail]  <= st_slot;
            aq_side[aq_tail]  <= st_side;
            aq_held[aq_tail]  <= st_held;
            aq_nsid[aq_tail]  <= st_nsid;
            aq_drive[aq_tail] <= st_drive;
            aq_tag[aq_tail]   <= st_tag;
            aq_nexus[aq_tail] <= st_nexus;
        end
    end

    always_ff @(posedge clk) begin
        if (reset) begin
            aq_head       <= '0;
            aq_tail       <= '0;
            aq_count      <= '0;
            head_reserved <= 1'b0;
        end else begin
            aq_head  <= aq_head + 3'(grant);
            aq_tail  <= aq_tail + 3'(aq_push);
            aq_count <= aq_count + 4'(aq_push) - 4'(grant);
            if (grant) begin
                head_reserved <= 1'b0;
            end else if (|q_reserve) begin
                head_reserved <= 1'b1;
            end
        end
    end

    // queue reservation and allocation request
    assign queue_ok = head_held || head_reserved || q_space[head_side];

    assign q_reserve[0] = head_valid && !head_held && !head_reserved && q_space[0] && !head_side;
    assign q_reserve[1] = head_valid && !head_held && !head_reserved && q_space[1] && head_side;

    assign meta_req  = head_valid && queue_ok;
    assign meta_slot = aq_slot[aq_head];
    assign grant     = meta_req && meta_grant;

    // stage C: new metadata word
    always_ff @(posedge clk) begin
        if (reset) begin
            op_c_valid <= 1'b0;
        end else begin
            op_c_valid <= grant;
        end
    end

    always_ff @(posedge clk) begin
        if (grant) begin
            op_c_slot  <= aq_slot[aq_head];
            op_c_side  <= head_side;
            op_c_held  <= head_held;
            op_c_nsid  <= aq_nsid[aq_head];
            op_c_drive <= aq_drive[aq_head];
            op_c_tag   <= aq_tag[aq_head];
            op_c_nexus <= aq_nexus[aq_head];
        end
    end

    assign new_gen = meta_rd_word[5:0] + 6'd1;

    always_comb begin
        meta_dec_write = op_c_valid;
        meta_dec_busy  = op_c_valid ? 2'b01 : 2'b00;
        meta_dec_word  = {3'b0, now, op_c_tag, op_c_drive, op_c_nexus,
                          3'd0, !op_c_held, 2'd0, op_c_held ? STATE_HELD : STATE_LIVE,
                          op_c_side, new_gen};
    end

    // stages N, D, E, W and the push
    always_ff @(posedge clk) begin
        if (reset) begin
            op_valid <= '0;
        end else begin
            op_valid[0] <= op_c_valid && meta_rd_valid;
            op_valid[1] <= op_valid[0];
            op_valid[2] <= op_valid[1];
            op_valid[3] <= op_valid[2];
            op_valid[4] <= op_valid[3] && meta_w_done;
        end
    end

    always_ff @(posedge clk) begin
        op_slot[0]  <= op_c_slot;
        op_gen[0]   <= new_gen;
        op_side[0]  <= op_c_side;
        op_held[0]  <= op_c_held;
        op_nsid[0]  <= op_c_nsid;
        op_drive[0] <= op_c_drive;
        for (int i = 1; i < 5; i++) begin
            op_slot[i]  <= op_slot[i-1];
            op_gen[i]   <= op_gen[i-1];
            op_side[i]  <= op_side[i-1];
            op_held[i]  <= op_held[i-1];
            op_nsid[i]  <= op_nsid[i-1];
            op_drive[i] <= op_drive[i-1];
        end
    end

    // The push comes in the cycle after W, when the slot is LIVE.
    assign q_push[0] = op_valid[4] && !op_held[4] && !op_side[4];
    assign q_push[1] = op_valid[4] && !op_held[4] && op_side[4];
    assign q_slot    = op_slot[4];
    assign q_gen     = op_gen[4];
    assign q_nsid    = op_nsid[4];
    assign q_drive   = op_drive[4];

endmodule
