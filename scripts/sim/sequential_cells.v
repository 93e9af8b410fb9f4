// Flop and latch models of the ASAP7 kit for the gate-level checks

// The models that Yosys builds from the Liberty functions evaluate the next state on every
// change of D, which makes a shift over 12,600 flops 1.6 times slower and its compilation five
// times slower. These compute it at the clock edge instead. cell_models.tcl copies them for the
// L and SL flavours and proves each one equal to its Liberty function.

// rising-edge flops

module DFFHQNx1_ASAP7_75t_R (CLK, D, QN);
    input CLK, D;
    output reg QN;
    always @(posedge CLK) QN <= ~D;
endmodule

module DFFHQNx2_ASAP7_75t_R (CLK, D, QN);
    input CLK, D;
    output reg QN;
    always @(posedge CLK) QN <= ~D;
endmodule

module DFFHQNx3_ASAP7_75t_R (CLK, D, QN);
    input CLK, D;
    output reg QN;
    always @(posedge CLK) QN <= ~D;
endmodule

module DFFHQx4_ASAP7_75t_R (CLK, D, Q);
    input CLK, D;
    output reg Q;
    always @(posedge CLK) Q <= D;
endmodule

// falling-edge flops

module DFFLQNx1_ASAP7_75t_R (CLK, D, QN);
    input CLK, D;
    output reg QN;
    always @(negedge CLK) QN <= ~D;
endmodule

module DFFLQNx2_ASAP7_75t_R (CLK, D, QN);
    input CLK, D;
    output reg QN;
    always @(negedge CLK) QN <= ~D;
endmodule

module DFFLQNx3_ASAP7_75t_R (CLK, D, QN);
    input CLK, D;
    output reg QN;
    always @(negedge CLK) QN <= ~D;
endmodule

module DFFLQx4_ASAP7_75t_R (CLK, D, Q);
    input CLK, D;
    output reg Q;
    always @(negedge CLK) Q <= D;
endmodule

// scan flops

module SDFHx1_ASAP7_75t_R (CLK, D, QN, SE, SI);
    input CLK, D, SE, SI;
    output reg QN;
    always @(posedge CLK) QN <= SE ? ~SI : ~D;
endmodule

module SDFHx2_ASAP7_75t_R (CLK, D, QN, SE, SI);
    input CLK, D, SE, SI;
    output reg QN;
    always @(posedge CLK) QN <= SE ? ~SI : ~D;
endmodule

module SDFHx3_ASAP7_75t_R (CLK, D, QN, SE, SI);
    input CLK, D, SE, SI;
    output reg QN;
    always @(posedge CLK) QN <= SE ? ~SI : ~D;
endmodule

module SDFHx4_ASAP7_75t_R (CLK, D, QN, SE, SI);
    input CLK, D, SE, SI;
    output reg QN;
    always @(posedge CLK) QN <= SE ? ~SI : ~D;
endmodule

module SDFLx1_ASAP7_75t_R (CLK, D, QN, SE, SI);
    input CLK, D, SE, SI;
    output reg QN;
    always @(negedge CLK) QN <= SE ? ~SI : ~D;
endmodule

module SDFLx2_ASAP7_75t_R (CLK, D, QN, SE, SI);
    input CLK, D, SE, SI;
    output reg QN;
    always @(negedge CLK) QN <= SE ? ~SI : ~D;
endmodule

module SDFLx3_ASAP7_75t_R (CLK, D, QN, SE, SI);
    input CLK, D, SE, SI;
    output reg QN;
    always @(negedge CLK) QN <= SE ? ~SI : ~D;
endmodule

module SDFLx4_ASAP7_75t_R (CLK, D, QN, SE, SI);
    input CLK, D, SE, SI;
    output reg QN;
    always @(negedge CLK) QN <= SE ? ~SI : ~D;
endmodule

// latches

module DHLx1_ASAP7_75t_R (CLK, D, Q);
    input CLK, D;
    output reg Q;
    always @(CLK or D) if (CLK) Q = D;
endmodule

module DHLx2_ASAP7_75t_R (CLK, D, Q);
    input CLK, D;
    output reg Q;
    always @(CLK or D) if (CLK) Q = D;
endmodule

module DHLx3_ASAP7_75t_R (CLK, D, Q);
    input CLK, D;
    output reg Q;
    always @(CLK or D) if (CLK) Q = D;
endmodule

module DLLx1_ASAP7_75t_R (CLK, D, Q);
    input CLK, D;
    output reg Q;
    always @(CLK or D) if (!CLK) Q = D;
endmodule

module DLLx2_ASAP7_75t_R (CLK, D, Q);
    input CLK, D;
    output reg Q;
    always @(CLK or D) if (!CLK) Q = D;
endmodule

module DLLx3_ASAP7_75t_R (CLK, D, Q);
    input CLK, D;
    output reg Q;
    always @(CLK or D) if (!CLK) Q = D;
endmodule
