// ============================================================================
// line_test_registers.sv
// Line lane generator registers, line domain
// ============================================================================

module line_test_registers (
    input  logic             clock,
    input  logic             reset,

    // register access
    input  logic             access_valid,
    input  logic             access_write,
    input  logic [7:0]       access_address,
    input  logic [31:0]      access_write_data,
    input  logic [3:0]       access_byte_enable,
    output logic [31:0]      access_read_data,
    output logic             access_error,

    // lane generators
    output logic [15:0][1:0] pattern,
    output logic [15:0]      invert,
    output logic [15:0]      enable,
    output logic [15:0]      inject,
    input  logic [15:0]      active
);

    generator_registers #(.BLOCKS(16), .WRITE_STAGE(1'b1)) blocks (.*);

endmodule
