// Unit testbench of the MBIST collar at both macro widths
`timescale 1ns/1ps

module tks_mbist_collar_tb;

    localparam real PERIOD = 10.0;
    localparam int CYCLE_LIMIT = 20000;

    logic clk = 1'b0;
    logic done_wide;
    logic done_narrow;

    always #(PERIOD / 2.0) clk = ~clk;

    tks_mbist_collar_check #(.WIDTH(128)) u_wide (
        .clk  (clk),
        .done (done_wide)
    );

    tks_mbist_collar_check #(.WIDTH(64)) u_narrow (
        .clk  (clk),
        .done (done_narrow)
    );

    initial begin
        wait (done_wide && done_narrow);
        @(negedge clk);
        $display("UNIT PASS");
        $finish;
    end

    // watchdog
    initial begin
        repeat (CYCLE_LIMIT) @(posedge clk);
        $display("UNIT FAIL watchdog after %0d cycles", CYCLE_LIMIT);
        $fatal(1);
    end

endmodule

module tks_mbist_collar_check #(
    parameter int WIDTH = 64
) (
    input  logic clk,
    output logic done
);

    localparam int RANDOM_ROUNDS = 200;
    localparam int BYPASS_ROUNDS = 32;
    localparam int BURST_LENGTH = 24;

    logic             reset;
    logic             test_mode;
    logic             f_ce;
    logic             f_we;
    logic [7:0]       f_addr;
    logic [WIDTH-1:0] f_wdata;
    logic [WIDTH-1:0] f_rdata;
    logic             mb_en;
    logic             mb_ce;
    logic             mb_we;
    logic [7:0]       mb_addr;
    logic             mb_value;
    logic             mb_checker;
    logic             mb_check;
    logic             r_ce;
    logic             r_we;
    logic [7:0]       r_addr;
    logic [WIDTH-1:0] r_wdata;
    logic [WIDTH-1:0] r_rdata;
    logic             fail;

    tks_mbist_collar #(.WIDTH(WIDTH)) dut (
        .clk        (clk),
        .reset      (reset),
        .test_mode  (test_mode),
        .f_ce       (f_ce),
        .f_we       (f_we),
        .f_addr     (f_addr),
        .f_wdata    (f_wdata),
        .f_rdata    (f_rdata),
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
        .fail       (fail)
    );

    // reads of one burst
    logic [7:0]       burst_row [BURST_LENGTH];
    logic             burst_value [BURST_LENGTH];
    logic             burst_checker [BURST_LENGTH];

    function automatic logic coin();
        return $urandom_range(1) == 1;
    endfunction

    function automatic logic [7:0] random_row();
        return 8'($urandom());
    endfunction

    function automatic logic [WIDTH-1:0] random_word();
        logic [WIDTH-1:0] word;
        for (int i = 0; i < WIDTH; i += 32) begin
            word[i +: 32] = $urandom();
        end
        return word;
    endfunction

    // Bit i of row r holds value ^ ((i ^ r) & 1) in a checkerboard.
    function automatic logic [WIDTH-1:0] background(input logic value, input logic checkerboard, input logic [7:0] row);
        logic [WIDTH-1:0] word;
        for (int i = 0; i < WIDTH; i++) begin
            word[i] = value ^ (checkerboard & ((i[0] ^ row[0]) == 1'b1));
        end
        return word;
    endfunction

    function automatic logic [WIDTH-1:0] bypass(input logic [WIDTH-1:0] data, input logic [7:0] row, input logic ce,
                                                  input logic we);
        return data ^ {(WIDTH / 8){row}} ^ {WIDTH{ce ^ we}};
    endfunction

    task automatic report(input string what);
        $display("UNIT FAIL WIDTH %0d %s at %0t", WIDTH, what, $time);
        $fatal(1);
    endtask

    task automatic randomize_inputs();
        test_mode = coin();
        f_ce = coin();
        f_we = coin();
        f_addr = random_row();
        f_wdata = random_word();
        mb_en = coin();
        mb_ce = coin();
        mb_we = coin();
        mb_addr = random_row();
        mb_value = coin();
        mb_checker = coin();
        mb_check = 1'b0;
        r_rdata = random_word();
    endtask

    task automatic apply_reset();
        @(negedge clk);
        randomize_inputs();
        reset = 1'b1;
        repeat (2) @(negedge clk);
        reset = 1'b0;
        if (fail !== 1'b0) begin
            report("fail not cleared by reset");
        end
    endtask

    // pin mux
    task automatic check_pins();
        logic [WIDTH-1:0] expected;
        if (mb_en) begin
            expected = background(mb_value, mb_checker, mb_addr);
            if (r_ce !== mb_ce || r_we !== mb_we || r_addr !== mb_addr || r_wdata !== expected) begin
                report($sformatf("pin mux mb_en 1 row %0d value %0d checker %0d: ce %b we %b addr %0d wdata %h, expected %b %b %0d %h",
                                 mb_addr, mb_value, mb_checker, r_ce, r_we, r_addr, r_wdata, mb_ce, mb_we, mb_addr,
                                 expected));
            end
        end else if (r_ce !== f_ce || r_we !== f_we || r_addr !== f_addr || r_wdata !== f_wdata) begin
            report($sformatf("pin mux mb_en 0: ce %b we %b addr %0d wdata %h, expected %b %b %0d %h",
                             r_ce, r_we, r_addr, r_wdata, f_ce, f_we, f_addr, f_wdata));
        end
    endtask

    // read data
    task automatic check_read_data();
        logic [WIDTH-1:0] expected;
        logic             ce;
        logic             we;
        logic [7:0]       row;
        if (!test_mode) begin
            if (f_rdata !== r_rdata) begin
                report($sformatf("read data test_mode 0: f_rdata %h, r_rdata %h", f_rdata, r_rdata));
            end
            return;
        end
        ce = mb_en ? mb_ce : f_ce;
        we = mb_en ? mb_we : f_we;
        row = mb_en ? mb_addr : f_addr;
        expected = bypass(mb_en ? background(mb_value, mb_checker, mb_addr) : f_wdata, row, ce, we);
        if (f_rdata !== expected) begin
            report($sformatf("bypass mb_en %0d ce %0d we %0d row %0d: f_rdata %h, expected %h",
                             mb_en, ce, we, row, f_rdata, expected));
        end
    endtask

    // Reads are issued back to back with their own background, and each word is returned in the
    // cycle after its read with bit flip_bit of read flip_index inverted. Every compare and fail
    // edge is checked against the reads before it.
    task automatic read_burst(input int count, input logic checked, input int flip_index, input int flip_bit);
        logic             fail_before;
        logic             fail_expected;
        logic [WIDTH-1:0] word;
        fail_before = fail;
        for (int step = 0; step <= count; step++) begin
            @(negedge clk);
            randomize_inputs();
            if (step < count) begin
                mb_en = 1'b1;
                mb_ce = 1'b1;
                mb_we = 1'b0;
                mb_check = checked;
                mb_addr = burst_row[step];
                mb_value = burst_value[step];
                mb_checker = burst_checker[step];
            end
            if (step > 0) begin
                word = background(burst_value[step-1], burst_checker[step-1], burst_row[step-1]);
                if (step - 1 == flip_index) begin
                    word[flip_bit] = ~word[flip_bit];
                end
                r_rdata = word;
            end
            #1;
            fail_expected = fail_before | (checked && flip_index >= 0 && flip_index <= step - 2);
            if (fail !== fail_expected) begin
                report($sformatf("sticky fail %0d in cycle %0d of %0d reads (checked %0d, bit %0d of read %0d flipped), expected %0d",
                                 fail, step, count, checked, flip_bit, flip_index, fail_expected));
            end
            check_pins();
            check_read_data();
        end
        @(negedge clk);
        randomize_inputs();
        #1;
        fail_expected = fail_before | (checked && flip_index >= 0);
        if (fail !== fail_expected) begin
            report($sformatf("sticky fail %0d after a burst of %0d reads (checked %0d, bit %0d of read %0d flipped), expected %0d",
                             fail, count, checked, flip_bit, flip_index, fail_expected));
        end
    endtask

    task automatic plan_burst(input int count);
        for (int i = 0; i < count; i++) begin
            burst_row[i] = random_row();
            burst_value[i] = coin();
            burst_checker[i] = coin();
        end
    endtask

    initial begin
        done = 1'b0;
        reset = 1'b0;
        randomize_inputs();
        apply_reset();

        // background on every row
        for (int pattern = 0; pattern < 4; pattern++) begin
            for (int row = 0; row < 256; row++) begin
                @(negedge clk);
                randomize_inputs();
                mb_en = 1'b1;
                mb_value = pattern[0];
                mb_checker = pattern[1];
                mb_addr = 8'(row);
                #1;
                check_pins();
            end
        end

        // random pin mux and read data
        for (int round = 0; round < RANDOM_ROUNDS; round++) begin
            @(negedge clk);
            randomize_inputs();
            #1;
            check_pins();
            check_read_data();
        end

        // bypass for each enable and each access
        for (int select = 0; select < 8; select++) begin
            for (int round = 0; round < BYPASS_ROUNDS; round++) begin
                @(negedge clk);
                randomize_inputs();
                test_mode = 1'b1;
                mb_en = select[2];
                if (mb_en) begin
                    mb_ce = select[1];
                    mb_we = select[0];
                end else begin
                    f_ce = select[1];
                    f_we = select[0];
                end
                #1;
                check_pins();
                check_read_data();
                r_rdata = random_word();
                #1;
                check_read_data();
            end
        end

        // matching reads leave fail low
        for (int round = 0; round < 8; round++) begin
            plan_burst(BURST_LENGTH);
            read_burst(BURST_LENGTH, 1'b1, -1, 0);
        end

        // unchecked reads with wrong data
        for (int round = 0; round < 8; round++) begin
            plan_burst(BURST_LENGTH);
            read_burst(BURST_LENGTH, 1'b0, $urandom_range(BURST_LENGTH - 1), $urandom_range(WIDTH - 1));
        end

        // every bit against both values
        for (int bit_index = 0; bit_index < WIDTH; bit_index++) begin
            for (int pattern = 0; pattern < 4; pattern++) begin
                apply_reset();
                plan_burst(1);
                burst_value[0] = pattern[0];
                burst_checker[0] = pattern[1];
                read_burst(1, 1'b1, 0, bit_index);
            end
        end

        // fail holds until reset
        apply_reset();
        plan_burst(BURST_LENGTH);
        read_burst(BURST_LENGTH, 1'b1, BURST_LENGTH / 2, $urandom_range(WIDTH - 1));
        for (int round = 0; round < 4; round++) begin
            plan_burst(BURST_LENGTH);
            read_burst(BURST_LENGTH, 1'b1, -1, 0);
        end
        for (int round = 0; round < RANDOM_ROUNDS; round++) begin
            @(negedge clk);
            randomize_inputs();
            mb_check = coin();
            #1;
            if (fail !== 1'b1) begin
                report("sticky fail dropped without reset");
            end
        end
        apply_reset();
        plan_burst(BURST_LENGTH);
        read_burst(BURST_LENGTH, 1'b1, -1, 0);

        done = 1'b1;
    end

endmodule
