// Behavioral model of the kit SRAM fakeram_256x64 for simulation
module fakeram_256x64 (
    rd_out,
    addr_in,
    we_in,
    wd_in,
    clk,
    ce_in
);

    output reg [63:0] rd_out;
    input      [7:0]  addr_in;
    input             we_in;
    input      [63:0] wd_in;
    input             clk;
    input             ce_in;

    reg [63:0] mem [0:255];

    // fault injection for the BIST fault run
    // +mbist_fault=NAME[:BIT][,NAME[:BIT]...] sticks BIT (0 if not given) of row 5 at 0 in every
    // macro whose instance path contains NAME.
    reg             fault;
    integer         fault_bit;
    reg [8*256-1:0] fault_list;
    reg [8*64-1:0]  fault_name;
    reg [8*256-1:0] instance_name;
    integer         list_length;
    integer         position;
    integer         item_bit;
    reg             in_bit;
    reg [7:0]       character;
    wire [63:0]     fault_mask;

    assign fault_mask = (fault && addr_in == 8'd5) ? ~({{63{1'b0}}, 1'b1} << fault_bit) : {64{1'b1}};

    // Strings are right-aligned in the vectors, so a match is searched from the low bytes up.
    function contains;
        input [8*256-1:0] text;
        input [8*64-1:0]  part;
        integer text_length;
        integer part_length;
        integer start;
        integer k;
        reg     same;
        begin
            text_length = 0;
            part_length = 0;
            for (k = 0; k < 256; k = k + 1) begin
                if (text[8*k +: 8] != 8'd0) begin
                    text_length = k + 1;
                end
            end
            for (k = 0; k < 64; k = k + 1) begin
                if (part[8*k +: 8] != 8'd0) begin
                    part_length = k + 1;
                end
            end
            contains = 1'b0;
            for (start = 0; start + part_length <= text_length; start = start + 1) begin
                same = part_length > 0;
                for (k = 0; k < part_length; k = k + 1) begin
                    if (text[8*(start+k) +: 8] != part[8*k +: 8]) begin
                        same = 1'b0;
                    end
                end
                if (same) begin
                    contains = 1'b1;
                end
            end
        end
    endfunction

    // The list is read from its first character, the highest nonzero byte.
    initial begin
        fault = 1'b0;
        fault_bit = 0;
        fault_list = 0;
        instance_name = 0;
        if ($value$plusargs("mbist_fault=%s", fault_list)) begin
            $sformat(instance_name, "%m");
            list_length = 0;
            for (position = 0; position < 256; position = position + 1) begin
                if (fault_list[8*position +: 8] != 8'd0) begin
                    list_length = position + 1;
                end
            end
            fault_name = 0;
            item_bit = 0;
            in_bit = 1'b0;
            for (position = list_length - 1; position >= -1; position = position - 1) begin
                character = (position >= 0) ? fault_list[8*position +: 8] : ",";
                if (character == ",") begin
                    if (contains(instance_name, fault_name)) begin
                        fault = 1'b1;
                        fault_bit = item_bit;
                    end
                    fault_name = 0;
                    item_bit = 0;
                    in_bit = 1'b0;
                end else if (character == ":") begin
                    in_bit = 1'b1;
                end else if (in_bit) begin
                    item_bit = item_bit * 10 + (character - "0");
                end else begin
                    fault_name = {fault_name[8*63-1:0], character};
                end
            end
            if (fault) begin
                $display("%m: bit %0d of row 5 stuck at 0", fault_bit);
            end
        end
    end

    // A write replaces the word, and the read gives the old word on the next cycle.
    always @(posedge clk) begin
        if (ce_in) begin
            if (we_in) begin
                mem[addr_in] <= wd_in;
            end
            rd_out <= mem[addr_in] & fault_mask;
        end
    end

endmodule
