// Issue unit: one queue of {slot, generation, NSID, drive} per side and the sender behind it.
// The sender reads lanes 0-1 and then lanes 2-3 of the slot from the data store, rewrites the
// command identifier and the NSID in beat 0, and sends both beats from registers in two
// consecutive cycles, one command at a time and only with a submission credit in hand.
module tks_issue (
    input  logic              clk,
    input  logic              reset,

    output logic [1:0]        q_space_ing,
    output logic [1:0]        q_space_seq,
    input  logic [1:0]        ing_reserve,
    input  logic [1:0]        ing_push,
    input  logic [9:0]        ing_slot,
    input  logic [5:0]        ing_gen,
    input  logic [31:0]       ing_nsid,
    input  logic [4:0]        ing_drive,
    input  logic [1:0]        seq_reserve,
    input  logic [1:0]        seq_push,
    input  logic [9:0]        seq_slot,
    input  logic [5:0]        seq_gen,
    input  logic [31:0]       seq_nsid,
    input  logic [4:0]        seq_drive,
    input  logic              cancel,
    input  logic [9:0]        cancel_slot,
    input  logic [5:0]        cancel_gen,

    output logic [1:0]        rd_req,
    output logic [1:0][1:0]   rd_bank,
    output logic [1:0]        rd_pair,
    output logic [1:0][7:0]   rd_row,
    input  logic [1:0]        rd_grant,
    input  logic [1:0]        rd_valid,
    input  logic [1:0][255:0] rd_data,

    output logic              sqa_valid,
    output logic [255:0]      sqa_data,
    output logic              sqa_last,
    output logic [4:0]        sqa_drive,
    input  logic              sqa_credit,
    output logic              sqa_init,
    output logic              sqb_valid,
    output logic [255:0]      sqb_data,
    output logic              sqb_last,
    output logic [4:0]        sqb_drive,
    input  logic              sqb_credit,
    output logic              sqb_init
);

    localparam int CREDIT_BITS = 10;

    logic [1:0]         sq_valid;
    logic [1:0][255:0]  sq_data;
    logic [1:0]         sq_last;
    logic [1:0][4:0]    sq_drive;
    logic [1:0]         sq_credit;
    logic [1:0]         sq_init;

    assign sqa_valid    = sq_valid[0];
    assign sqa_data     = sq_data[0];
    assign sqa_last     = sq_last[0];
    assign sqa_drive    = sq_drive[0];
    assign sqa_init     = sq_init[0];
    assign sqb_valid    = sq_valid[1];
    assign sqb_data     = sq_data[1];
    assign sqb_last     = sq_last[1];
    assign sqb_drive    = sq_drive[1];
    assign sqb_init     = sq_init[1];
    assign sq_credit[0] = sqa_credit;
    assign sq_credit[1] = sqb_credit;

    for (genvar x = 0; x < 2; x++) begin : g_side
        logic [7:0][9:0]  entry_slot;
        logic [7:0][5:0]  entry_gen;
        logic [7:0][31:0] entry_nsid;
        logic [7:0][4:0]  entry_drive;
        logic [7:0]       entry_live;
        logic [2:0]       head;
        logic [2:0]       tail;
        logic [3:0]       used;
        logic [3:0]       avail;
        logic             first_push;
        logic             second_push;
        logic [9:0]       first_slot;
        logic [5:0]       first_gen;
        logic [31:0]      first_nsid;
        logic [4:0]       first_drive;
        logic             first_cancelled;
        logic             second_cancelled;
        logic             head_used;
        logic             head_live;
        logic             load;
        logic             skip;
        logic             pop;

        logic [CREDIT_BITS-1:0] credit;
        logic             credit_up;
        logic             init;
        logic             credit_in;
        logic             init_seen;

        logic             cur_v;
        logic             cur_pair;
        logic [9:0]       cur_slot;
        logic [5:0]       cur_gen;
        logic [31:0]      cur_nsid;
        logic [4:0]       cur_drive;
        logic [9:0]       out_slot;
        logic [5:0]       out_gen;
        logic [31:0]      out_nsid;
        logic [4:0]       out_drive;
        logic             read_one_v;
        logic             read_one_pair;
        logic             read_two_pair;

        // queue write
        // Both writers may append in one cycle, ingress first. Their entries were reserved.
        assign first_push  = ing_push[x] || seq_push[x];
        assign second_push = ing_push[x] && seq_push[x];
        assign first_slot  = ing_push[x] ? ing_slot : seq_slot;
        assign first_gen   = ing_push[x] ? ing_gen : seq_gen;
        assign first_nsid  = ing_push[x] ? ing_nsid : seq_nsid;
        assign first_drive = ing_push[x] ? ing_drive : seq_drive;

        assign first_cancelled  = cancel && (first_slot == cancel_slot) && (first_gen == cancel_gen);
        assign second_cancelled = cancel && (seq_slot == cancel_slot) && (seq_gen == cancel_gen);

        always_ff @(posedge clk) begin
            for (int i = 0; i < 8; i++) begin
                if (first_push && (tail == 3'(i))) begin
                    entry_slot[i]  <= first_slot;
                    entry_gen[i]   <= first_gen;
                    entry_nsid[i]  <= first_nsid;
                    entry_drive[i] <= first_drive;
                    entry_live[i]  <= !first_cancelled;
                end else if (second_push && (tail + 3'd1 == 3'(i))) begin
                    entry_slot[i]  <= seq_slot;
                    entry_gen[i]   <= seq_gen;
                    entry_nsid[i]  <= seq_nsid;
                    entry_drive[i] <= seq_drive;
                    entry_live[i]  <= !second_cancelled;
                end else if (cancel && (entry_slot[i] == cancel_slot) && (entry_gen[i] == cancel_gen)) begin
                    entry_live[i]  <= 1'b0;
                end
            end
        end

        // queue head
        // A cancelled entry is dropped at the head without a send.
        assign head_used = (used != 4'd0);
        assign head_live = entry_live[head];
        assign load      = head_used && head_live && (credit != '0) && (!cur_v || (rd_grant[x] && cur_pair));
        assign skip      = head_used && !head_live;
        assign pop       = load || skip;

        always_ff @(posedge clk) begin
            if (reset) begin
                head  <= '0;
                tail  <= '0;
                used  <= '0;
                avail <= 4'd8;
            end else begin
                head  <= head + 3'(pop);
                tail  <= tail + 3'(first_push) + 3'(second_push);
                used  <= used + 4'(first_push) + 4'(second_push) - 4'(pop);
                avail <= avail + 4'(pop) - 4'(ing_reserve[x]) - 4'(seq_reserve[x]);
            end
        end

        assign q_space_ing[x] = (avail != 4'd0);
        assign q_space_seq[x] = (avail >= 4'd3);

        // credits and link reset
        // The pulse is registered at the port to keep the counter off the east-edge budget, and
        // init is delayed with it so that a pulse seen while init was 1 is still ignored.
        always_ff @(posedge clk) begin
            if (reset) begin
                credit_in <= 1'b0;
                init_seen <= 1'b1;
            end else begin
                credit_in <= sq_credit[x];
                init_seen <= init;
            end
        end

        assign credit_up = credit_in && !init_seen && ((credit != '1) || load);

        always_ff @(posedge clk) begin
            if (reset) begin
                init   <= 1'b1;
                credit <= '0;
            end else begin
                init   <= 1'b0;
                credit <= credit + CREDIT_BITS'(credit_up) - CREDIT_BITS'(load);
            end
        end

        assign sq_init[x] = init;

        // data store read
        always_ff @(posedge clk) begin
            if (reset) begin
                cur_v    <= 1'b0;
                cur_pair <= 1'b0;
            end else if (rd_grant[x] && !cur_pair) begin
                cur_pair <= 1'b1;
            end else if (!cur_v || rd_grant[x]) begin
                cur_v    <= load;
                cur_pair <= 1'b0;
            end
        end

        always_ff @(posedge clk) begin
            if (load) begin
                cur_slot  <= entry_slot[head];
                cur_gen   <= entry_gen[head];
                cur_nsid  <= entry_nsid[head];
                cur_drive <= entry_drive[head];
            end
            if (rd_grant[x] && !cur_pair) begin
                out_slot  <= cur_slot;
                out_gen   <= cur_gen;
                out_nsid  <= cur_nsid;
                out_drive <= cur_drive;
            end
        end

        assign rd_req[x]  = cur_v;
        assign rd_bank[x] = {cur_slot[9], cur_slot[0]};
        assign rd_pair[x] = cur_pair;
        assign rd_row[x]  = cur_slot[8:1];

        // submission output
        // Beat 0 waits in the output register with valid low until the read of beat 1 has
        // been granted, so the two beats always leave in consecutive cycles.
        always_ff @(posedge clk) begin
            if (reset) begin
                read_one_v  <= 1'b0;
                sq_valid[x] <= 1'b0;
                sq_last[x]  <= 1'b0;
            end else begin
                read_one_v  <= rd_grant[x];
                sq_valid[x] <= (read_one_v && read_one_pair) || (rd_valid[x] && read_two_pair);
                sq_last[x]  <= rd_valid[x] && read_two_pair;
            end
        end

        always_ff @(posedge clk) begin
            read_one_pair <= cur_pair;
            read_two_pair <= read_one_pair;
            if (rd_valid[x] && !read_two_pair) begin
                sq_data[x]  <= {rd_data[x][255:64], out_nsid, out_gen, out_slot, rd_data[x][15:0]};
                sq_drive[x] <= out_drive;
            end else if (rd_valid[x]) begin
                sq_data[x]  <= rd_data[x];
            end
        end
    end

endmodule
