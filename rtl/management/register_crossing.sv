// ============================================================================
// register_crossing.sv
// Register access from management into another clock domain
// ============================================================================

module register_crossing #(
    parameter int ADDRESS_WIDTH  = 8,
    parameter int TIMEOUT        = 64,
    parameter int RESPONSE_DELAY = 1
) (
    input  logic                     management_clock,
    input  logic                     management_reset,
    input  logic                     management_device_reset,
    input  logic                     request,
    input  logic                     write,
    input  logic [ADDRESS_WIDTH-1:0] address,
    input  logic [31:0]              write_data,
    input  logic [3:0]               byte_enable,
    output logic                     done,
    output logic [31:0]              read_data,
    output logic                     error,
    output logic                     domain_in_reset,

    input  logic                     domain_clock,
    input  logic                     domain_reset,
    output logic                     access_valid,
    output logic                     access_write,
    output logic [ADDRESS_WIDTH-1:0] access_address,
    output logic [31:0]              access_write_data,
    output logic [3:0]               access_byte_enable,
    input  logic [31:0]              access_read_data,
    input  logic                     access_error
);

    // ------------------------------------------------------------------------
    // Management side
    // ------------------------------------------------------------------------

    // The held fields stay stable from request_level rising until the next
    // request, so the domain samples them as a group. The tag tells a fresh
    // response from a late one of an access that was abandoned.
    logic                     request_level;
    logic                     request_tag;
    logic                     held_write;
    logic [ADDRESS_WIDTH-1:0] held_address;
    logic [31:0]              held_write_data;
    logic [3:0]               held_byte_enable;
    logic                     acknowledge_seen;
    logic                     waiting;
    logic                     settling;
    logic [$clog2(TIMEOUT+1)-1:0] timer;

    logic [31:0]              response_data;
    logic                     response_error;
    logic                     response_tag;

    synchronizer #(
        .WIDTH       (1),
        .RESET_VALUE (1'b1)
    ) reset_flag (
        .clock (management_clock),
        .reset (management_reset),
        .in    (domain_reset),
        .out   (domain_in_reset)
    );

    // The held fields keep their values through a management reset, so an
    // access that the domain still takes after it uses what the host sent.
    always_ff @(posedge management_clock) begin
        if (management_device_reset) begin
            held_write       <= 1'b0;
            held_address     <= '0;
            held_write_data  <= '0;
            held_byte_enable <= '0;
        end else if (!management_reset && !waiting && request && !domain_in_reset && !acknowledge_seen) begin
            held_write       <= write;
            held_address     <= address;
            held_write_data  <= write_data;
            held_byte_enable <= byte_enable;
        end
    end

    // The reset flag and the acknowledge pass through synchronizers of the
    // same depth. An answer is therefore held for SETTLE_CYCLES more cycles,
    // in which a reset that asserted just after the answer still turns it
    // into an error.
    localparam int SETTLE_CYCLES = 2;

    always_ff @(posedge management_clock) begin
        if (management_reset) begin
            request_level    <= 1'b0;
            request_tag      <= 1'b0;
            waiting          <= 1'b0;
            settling         <= 1'b0;
            timer            <= '0;
            done             <= 1'b0;
            read_data        <= '0;
            error            <= 1'b0;
        end else begin
            done <= 1'b0;
            if (!waiting) begin
                if (request) begin
                    // a domain in reset, or a late acknowledge still up, refuses at once
                    if (domain_in_reset || acknowledge_seen) begin
                        done      <= 1'b1;
                        error     <= 1'b1;
                        read_data <= '0;
                    end else begin
                        request_level <= 1'b1;
                        request_tag   <= !request_tag;
                        waiting       <= 1'b1;
                        timer         <= '0;
                    end
                end
            end else if (!settling) begin
                timer <= timer + 1'b1;
                if (domain_in_reset || timer == TIMEOUT[$bits(timer)-1:0]) begin
                    done          <= 1'b1;
                    error         <= 1'b1;
                    read_data     <= '0;
                    request_level <= 1'b0;
                    waiting       <= 1'b0;
                end else if (acknowledge_seen && response_tag == request_tag) begin
                    error         <= response_error;
                    read_data     <= response_data;
                    request_level <= 1'b0;
                    settling      <= 1'b1;
                    timer         <= '0;
                end
            end else begin
                timer <= timer + 1'b1;
                if (domain_in_reset) begin
                    error     <= 1'b1;
                    read_data <= '0;
                end
                if (timer == SETTLE_CYCLES[$bits(timer)-1:0] - 1'b1) begin
                    done     <= 1'b1;
                    waiting  <= 1'b0;
                    settling <= 1'b0;
                end
            end
        end
    end

    // ------------------------------------------------------------------------
    // Domain side
    // ------------------------------------------------------------------------

    logic                      request_seen;
    logic                      acknowledge;
    logic [RESPONSE_DELAY-1:0] taken;
    logic                      capture;

    synchronizer request_stage (
        .clock (domain_clock),
        .reset (domain_reset),
        .in    (request_level),
        .out   (request_seen)
    );

    // The reset is asserted asynchronously, so gate the strobe with it
    // rather than wait for the synchronizer to clear.
    assign access_valid       = request_seen && !acknowledge && taken == '0 && !domain_reset;
    assign access_write       = held_write;
    assign access_address     = held_address;
    assign access_write_data  = held_write_data;
    assign access_byte_enable = held_byte_enable;

    // The response data is not cleared by the domain reset, so an answer
    // that the management side takes just after a reset is still the one
    // the domain gave. The reset turns it into an error there.
    // The response is taken RESPONSE_DELAY cycles after the strobe, so that
    // a page may register its decode and read data. Address and data are
    // held for the whole access, so that cycle still sees the same request.
    assign capture = taken[RESPONSE_DELAY-1];

    always_ff @(posedge domain_clock) begin
        if (domain_reset) begin
            taken          <= '0;
            acknowledge    <= 1'b0;
            response_error <= 1'b0;
            response_tag   <= 1'b0;
        end else begin
            taken <= RESPONSE_DELAY'({taken, access_valid});
            if (capture) begin
                acknowledge    <= 1'b1;
                response_data  <= access_read_data;
                response_error <= access_error;
                response_tag   <= request_tag;
            end else if (!request_seen && acknowledge) begin
                acknowledge <= 1'b0;
            end
        end
    end

    synchronizer acknowledge_stage (
        .clock (management_clock),
        .reset (management_reset),
        .in    (acknowledge),
        .out   (acknowledge_seen)
    );

endmodule
