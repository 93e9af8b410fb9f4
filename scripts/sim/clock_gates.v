// Clock gates of the macro clocks after the clock-tree stage, as the testbench's ICGx1 model.
// The ECO trims the macro clock advance by flavour, so every flavour appears.
module ICGx4_ASAP7_75t_L (
    GCLK,
    ENA,
    SE,
    CLK
);

    output GCLK;
    input  ENA;
    input  SE;
    input  CLK;

    reg enable_latch;

    // latch open while the clock is low
    always @(CLK or ENA or SE) begin
        if (!CLK) begin
            enable_latch = ENA | SE;
        end
    end

    assign GCLK = CLK & enable_latch;

endmodule

module ICGx4_ASAP7_75t_R (
    GCLK,
    ENA,
    SE,
    CLK
);

    output GCLK;
    input  ENA;
    input  SE;
    input  CLK;

    reg enable_latch;

    // latch open while the clock is low
    always @(CLK or ENA or SE) begin
        if (!CLK) begin
            enable_latch = ENA | SE;
        end
    end

    assign GCLK = CLK & enable_latch;

endmodule

module ICGx4_ASAP7_75t_SL (
    GCLK,
    ENA,
    SE,
    CLK
);

    output GCLK;
    input  ENA;
    input  SE;
    input  CLK;

    reg enable_latch;

    // latch open while the clock is low
    always @(CLK or ENA or SE) begin
        if (!CLK) begin
            enable_latch = ENA | SE;
        end
    end

    assign GCLK = CLK & enable_latch;

endmodule
