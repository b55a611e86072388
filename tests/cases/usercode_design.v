// ============================================================================
// usercode_design.v
// One-flop design for the bitstream pack tests
// ============================================================================
module usercode_design (
    input  wire clock,
    input  wire data,
    output reg  sample
);
    always @(posedge clock)
        sample <= data;
endmodule
