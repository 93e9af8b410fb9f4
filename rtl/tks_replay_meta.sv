// Metadata store: four single-port 256x64 banks, bank {s[9], s[0]} and row s[8:1] for slot s.
// Each bank runs its own A-C-N-D-E-W pipeline. An operation reads in stage A and, when it writes,
// writes in stage W five cycles later, so writes never collide and a writing W cycle is the only
// time the port is taken from the arbiter. The odd distance also keeps an allocation's write off
// the read of the allocation two commands later, which ingress starts two cycles apart. A slot in
// stage C, N, D, E or W of its bank is locked, which makes every read-modify-write on one slot
// atomic without any bypass.
module tks_replay_meta (
    input  logic              clk,
    input  logic              reset,
    input  logic              test_mode,
    input  logic              scan_en,
    input  logic              mbist_mode,

    // MBIST broadcast
    input  logic              mb_en,
    input  logic              mb_ce,
    input  logic              mb_we,
    input  logic [7:0]        mb_addr,
    input  logic              mb_value,
    input  logic              mb_checker,
    input  logic              mb_check,
    output logic [3:0]        mb_fail,

    input  logic              phase,
    input  logic [1023:0]     busy,

    // requesters: 0 matcher A, 1 matcher B, 2 allocation, 3 sequencer
    input  logic [3:0]        req,
    input  logic [3:0][9:0]   req_slot,
    output logic [3:0]        grant,
    output logic [3:0]        rd_valid,
    output logic [3:0][63:0]  rd_word,
    output logic [3:0]        rd_busy,
    input  logic [3:0]        dec_write,
    input  logic [3:0][63:0]  dec_word,
    input  logic [3:0][1:0]   dec_busy,
    output logic [3:0]        w_done,

    // busy bitmap changes at the end of stage W
    output logic [3:0]        upd_valid,
    output logic [3:0]        upd_value,
    output logic [3:0][9:0]   upd_slot
);

    localparam logic [1:0] SEQUENCER = 2'd3;
    localparam logic [1:0] BUSY_SET = 2'b01;
    localparam logic [1:0] BUSY_CLEAR = 2'b10;

    // requester slot split
    logic [3:0][1:0] req_bank;
    logic [3:0][7:0] req_row;

    always_comb begin
        for (int r = 0; r < 4; r++) begin
            req_bank[r] = {req_slot[r][9], req_slot[r][0]};
            req_row[r] = req_slot[r][8:1];
        end
    end

    // pipeline registers, one set per bank
    logic [3:0]        c_valid;
    logic [3:0][1:0]   c_req;
    logic [3:0][7:0]   c_row;
    logic [3:0]        n_valid;
    logic [3:0][1:0]   n_req;
    logic [3:0][7:0]   n_row;
    logic [3:0]        n_write;
    logic [3:0][63:0]  n_word;
    logic [3:0][1:0]   n_busy;
    logic [3:0]        d_valid;
    logic [3:0][1:0]   d_req;
    logic [3:0][7:0]   d_row;
    logic [3:0]        d_write;
    logic [3:0][63:0]  d_word;
    logic [3:0][1:0]   d_busy;
    logic [3:0]        e_valid;
    logic [3:0][1:0]   e_req;
    logic [3:0][7:0]   e_row;
    logic [3:0]        e_write;
    logic [3:0][63:0]  e_word;
    logic [3:0][1:0]   e_busy;
    logic [3:0]        w_valid;
    logic [3:0][1:0]   w_req;
    logic [3:0][7:0]   w_row;
    logic [3:0]        w_write;
    logic [3:0][63:0]  w_word;
    logic [3:0][1:0]   w_busy;

    // slot interlock over stages C, N, D, E and W
    logic [3:0] locked;

    always_comb begin
        for (int r = 0; r < 4; r++) begin
            locked[r] = 1'b0;
            for (int b = 0; b < 4; b++) begin
                if (req_bank[r] == 2'(b)) begin
                    locked[r] = (c_valid[b] && c_row[b] == req_row[r])
                              || (n_valid[b] && n_row[b] == req_row[r])
                              || (d_valid[b] && d_row[b] == req_row[r])
                              || (e_valid[b] && e_row[b] == req_row[r])
                              || (w_valid[b] && w_row[b] == req_row[r]);
                end
            end
        end
    end

    // Each bank picks its requester without looking at the interlock, and a locked winner leaves
    // the port idle for that cycle. This keeps the compare off the address path to the macro,
    // and the wait is at most five cycles because the op that holds the slot always moves on.
    // The sequencer counts only in odd cycles so that its stage N meets the nexus table's odd slot.
    // An allocation refused in one cycle goes ahead of both matchers in the next. Allocations come
    // every two cycles at the sustained rate and a side sends no faster, so a grant that slips is
    // never made up. The flag is a register and adds no depth to the arbiter.
    logic [3:0]      write_now;
    logic [3:0]      a_valid;
    logic [3:0][1:0] a_req;
    logic [3:0][7:0] a_row;
    logic [3:0][3:0] bank_grant;
    logic [3:0]      alloc_asked;
    logic [3:0]      alloc_waited;

    always_comb begin
        for (int b = 0; b < 4; b++) begin
            logic [3:0] asking;
            logic [3:0] winner;
            logic [1:0] own;
            logic [1:0] other;
            write_now[b] = w_valid[b] && w_write[b];
            own = b[1] ? 2'd1 : 2'd0;
            other = b[1] ? 2'd0 : 2'd1;
            for (int r = 0; r < 4; r++) begin
                asking[r] = req[r] && req_bank[r] == 2'(b) && !write_now[b] && !mbist_mode;
            end
            asking[3] = asking[3] && phase;
            asking[0] = asking[0] && !alloc_waited[b];
            asking[1] = asking[1] && !alloc_waited[b];
            alloc_asked[b] = req[2] && req_bank[2] == 2'(b) && !mbist_mode;
            winner = 4'b0000;
            if (asking[own]) begin
                winner[own] = 1'b1;
            end else if (asking[other]) begin
                winner[other] = 1'b1;
            end else if (asking[2]) begin
                winner[2] = 1'b1;
            end else if (asking[3]) begin
                winner[3] = 1'b1;
            end
            bank_grant[b] = winner & ~locked;
            a_valid[b] = |bank_grant[b];
            a_req[b] = 2'd0;
            a_row[b] = 8'd0;
            for (int r = 0; r < 4; r++) begin
                if (winner[r]) begin
                    a_req[b] = 2'(r);
                end
                a_row[b] = a_row[b] | (winner[r] ? req_row[r] : 8'd0);
            end
        end
    end

    always_comb begin
        for (int r = 0; r < 4; r++) begin
            grant[r] = bank_grant[0][r] || bank_grant[1][r] || bank_grant[2][r] || bank_grant[3][r];
        end
    end

    always_ff @(posedge clk) begin
        if (reset) begin
            alloc_waited <= '0;
        end else begin
            for (int b = 0; b < 4; b++) begin
                alloc_waited[b] <= alloc_asked[b] && !bank_grant[b][2];
            end
        end
    end

    // pipeline valid bits
    always_ff @(posedge clk) begin
        if (reset) begin
            c_valid <= '0;
            n_valid <= '0;
            d_valid <= '0;
            e_valid <= '0;
            w_valid <= '0;
        end else begin
            c_valid <= a_valid;
            n_valid <= c_valid;
            d_valid <= n_valid;
            e_valid <= d_valid;
            w_valid <= e_valid;
        end
    end

    // Matchers and allocation decide in stage C, the sequencer in stage D from its own registers,
    // which it hands over in stage E.
    always_ff @(posedge clk) begin
        for (int b = 0; b < 4; b++) begin
            c_req[b] <= a_req[b];
            c_row[b] <= a_row[b];

            n_req[b] <= c_req[b];
            n_row[b] <= c_row[b];
            n_write[b] <= c_req[b] != SEQUENCER && dec_write[c_req[b]];
            n_word[b] <= dec_word[c_req[b]];
            n_busy[b] <= c_req[b] == SEQUENCER ? 2'b00 : dec_busy[c_req[b]];

            d_req[b] <= n_req[b];
            d_row[b] <= n_row[b];
            d_write[b] <= n_write[b];
            d_word[b] <= n_word[b];
            d_busy[b] <= n_busy[b];

            e_req[b] <= d_req[b];
            e_row[b] <= d_row[b];
            e_write[b] <= d_write[b];
            e_word[b] <= d_word[b];
            e_busy[b] <= d_busy[b];

            w_req[b] <= e_req[b];
            w_row[b] <= e_row[b];
            w_write[b] <= e_req[b] == SEQUENCER ? dec_write[3] : e_write[b];
            w_word[b] <= e_req[b] == SEQUENCER ? dec_word[3] : e_word[b];
            w_busy[b] <= e_req[b] == SEQUENCER ? dec_busy[3] : e_busy[b];
        end
    end

    // macros behind their collars
    logic [3:0]        f_ce;
    logic [3:0]        f_we;
    logic [3:0][7:0]   f_addr;
    logic [3:0][63:0]  f_rdata;

    always_comb begin
        for (int b = 0; b < 4; b++) begin
            f_ce[b] = a_valid[b] || write_now[b];
            f_we[b] = write_now[b];
            f_addr[b] = write_now[b] ? w_row[b] : a_row[b];
        end
    end

    for (genvar b = 0; b < 4; b++) begin : g_bank
        logic        r_ce;
        logic        r_we;
        logic [7:0]  r_addr;
        logic [63:0] r_wdata;
        logic [63:0] r_rdata;

        tks_mbist_collar #(
            .WIDTH (64)
        ) u_collar (
            .clk        (clk),
            .reset      (reset),
            .test_mode  (test_mode),
            .f_ce       (f_ce[b]),
            .f_we       (f_we[b]),
            .f_addr     (f_addr[b]),
            .f_wdata    (w_word[b]),
            .f_rdata    (f_rdata[b]),
            .mb_en      (mb_en),
            .mb_ce      (mb_ce),
            .mb_we      (mb_we),
            .mb_addr    (mb_addr),
            .mb_value   (mb_value),
            .mb_checker (mb_checker),
            .mb_check   (mb_check),
            .r_ce       (r_ce),
            .r_we       (r_we),
            .r_addr     (r_addr),
            .r_wdata    (r_wdata),
            .r_rdata    (r_rdata),
            .fail       (mb_fail[b])
        );

        tks_sram_256x64 u_ram (
            .clk        (clk),
            .ce         (r_ce),
            .we         (r_we),
            .addr       (r_addr),
            .wdata      (r_wdata),
            .rdata      (r_rdata),
            .test_mode  (test_mode),
            .scan_en    (scan_en),
            .mbist_mode (mbist_mode)
        );
    end

    // Busy is looked up in two halves. Stage A keeps the 16 bits around the winner's row and
    // stage C picks the slot's own bit. Only stage W of an operation on that slot can change the
    // bit, and the interlock keeps one out from stage A to C, so the value is the stage A value.
    logic [3:0][15:0] c_busy_group;
    logic [3:0]       c_busy;

    always_ff @(posedge clk) begin
        for (int b = 0; b < 4; b++) begin
            logic [255:0] bank_busy;
            for (int row = 0; row < 256; row++) begin
                bank_busy[row] = busy[(b / 2) * 512 + row * 2 + (b % 2)];
            end
            c_busy_group[b] <= bank_busy[{a_row[b][7:4], 4'd0} +: 16];
        end
    end

    always_comb begin
        for (int b = 0; b < 4; b++) begin
            c_busy[b] = c_busy_group[b][c_row[b][3:0]];
        end
    end

    // stage C read data per requester
    always_comb begin
        for (int r = 0; r < 4; r++) begin
            rd_valid[r] = 1'b0;
            rd_word[r] = 64'd0;
            rd_busy[r] = 1'b0;
            for (int b = 0; b < 4; b++) begin
                if (c_valid[b] && c_req[b] == 2'(r)) begin
                    rd_valid[r] = 1'b1;
                    rd_word[r] = f_rdata[b];
                    rd_busy[r] = c_busy[b];
                end
            end
        end
    end

    // stage W strobes
    always_comb begin
        for (int r = 0; r < 4; r++) begin
            w_done[r] = 1'b0;
            for (int b = 0; b < 4; b++) begin
                w_done[r] = w_done[r] || (w_valid[b] && w_req[b] == 2'(r));
            end
        end
    end

    // busy bitmap update
    always_comb begin
        for (int b = 0; b < 4; b++) begin
            upd_valid[b] = w_valid[b] && (w_busy[b] == BUSY_SET || w_busy[b] == BUSY_CLEAR);
            upd_value[b] = w_busy[b] == BUSY_SET;
            upd_slot[b] = {b[1], w_row[b], b[0]};
        end
    end

endmodule
