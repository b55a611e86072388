// ============================================================================
// client_test_registers.sv
// Lane and payload checker registers, client domain
// ============================================================================

module client_test_registers (
    input  logic             clock,
    input  logic             reset,

    // register access, address {payload page, offset}
    input  logic             access_valid,
    input  logic             access_write,
    input  logic [8:0]       access_address,
    input  logic [31:0]      access_write_data,
    input  logic [3:0]       access_byte_enable,
    output logic [31:0]      access_read_data,
    output logic             access_error,

    // lane checkers
    output logic [15:0][1:0] lane_pattern,
    output logic [15:0]      lane_invert,
    output logic [15:0]      lane_enable,
    output logic [15:0]      lane_restart,
    input  logic [15:0]      lane_active,
    input  logic [15:0]      lane_locked,
    input  logic [15:0]      lane_lock_lost,
    input  logic [15:0][2:0] lane_errors,

    // payload checkers
    output logic [3:0][1:0]  payload_pattern,
    output logic [3:0]       payload_invert,
    output logic [3:0]       payload_enable,
    output logic [3:0]       payload_restart,
    input  logic [3:0]       payload_locked,
    input  logic [3:0]       payload_lock_lost,
    input  logic [3:0][4:0]  payload_errors
);

    // blocks 0 to 15 are the lanes, 16 to 19 the payload checkers
    localparam int BLOCKS = 20;

    // zeroed flags are gathered in four parts of five blocks
    localparam int PARTS       = 4;
    localparam int PART_BLOCKS = 'h1F;

    localparam logic [3:0] OFFSET_CONTROL = 4'h0;
    localparam logic [3:0] OFFSET_STATUS  = 4'h4;
    localparam logic [3:0] OFFSET_ERRORS  = 4'h8;

    // ------------------------------------------------------------------------
    // Decode
    // ------------------------------------------------------------------------

    // The decode is registered, and so is the read mux behind it, because
    // the controls and counts of the 20 blocks are spread over the client
    // region. A write is decoded into one-hot selects next to the command
    // stage, and each block takes its write from a strobe flop a cycle
    // later, so the long route to a block carries a registered enable.
    // Writes land three cycles after the strobe and the read data follows the
    // address two cycles later. The address is held for the whole access,
    // so the registered read selects still belong to the same request.
    logic [BLOCKS-1:0][1:0] pattern;
    logic [BLOCKS-1:0]      invert;
    logic [BLOCKS-1:0]      enable;
    logic [BLOCKS-1:0]      active;
    logic [BLOCKS-1:0]      locked;
    logic [BLOCKS-1:0]      lock_lost;
    logic [BLOCKS-1:0]      lock_lost_taken;
    logic [BLOCKS-1:0]      lock_lost_early;
    logic [BLOCKS-1:0]      lock_lost_event;
    logic [BLOCKS-1:0]      zeroed;

    logic [4:0]        block;
    logic [3:0]        offset;
    logic              mapped;
    logic              refused;
    logic [BLOCKS-1:0] selected;

    assign block   = {access_address[8], access_address[7:4]};
    assign offset  = access_address[3:0];
    assign mapped  = (!access_address[8] || access_address[7:6] == 2'b00)
                  && (offset == OFFSET_CONTROL || offset == OFFSET_STATUS || offset == OFFSET_ERRORS);
    assign refused = !mapped || (access_write && offset == OFFSET_ERRORS);

    always_comb begin
        for (int b = 0; b < BLOCKS; b++)
            selected[b] = int'(block) == b;
    end

    // fields sit in bytes 0 and 1, and INJECT belongs to the generators
    logic unused;
    assign unused = &{1'b0, access_write_data[31:9], access_write_data[7:5], access_write_data[3],
                      access_byte_enable[3:2]};

    // ------------------------------------------------------------------------
    // Reset copies
    // ------------------------------------------------------------------------

    // One registered copy of the device reset drives the error count and
    // one drives the blocks of each channel (its four lanes and its payload
    // checker), so that each is placed with its own loads. The keep goes on
    // each flop, because Yosys merges equal flops. The copies are released
    // on the edge at which command_valid, cleared by the device reset
    // itself, can first rise, so no command reaches a block in reset
    // (checked in simulation below).
    localparam int GROUPS = 4;

    /* verilator lint_off PROCASSINIT */
    logic              reset_count = 1'b1;
    logic [GROUPS-1:0] reset_group = '1;
    /* verilator lint_on PROCASSINIT */

    logic [BLOCKS-1:0] block_reset;

    (* keep *)
    always_ff @(posedge clock)
        reset_count <= reset;

    for (genvar g = 0; g < GROUPS; g++) begin : g_reset
        (* keep *)
        always_ff @(posedge clock)
            reset_group[g] <= reset;
    end

    always_comb begin
        for (int b = 0; b < BLOCKS; b++)
            block_reset[b] = reset_group[b < 16 ? b / 4 : b - 16];
    end

    // ------------------------------------------------------------------------
    // Command and decode
    // ------------------------------------------------------------------------

    // The address is decoded on its way in from the crossing, whose fields
    // are held for the whole access and reach here within the bound of the
    // crossing. The command stage therefore holds one-hot selects, and each
    // later stage adds at most one gate, so a route across the client region
    // never carries the decode. Writes land four cycles after the strobe and
    // the read data follows the address three cycles later.
    logic              command_valid;
    logic [BLOCKS-1:0] command_selected;
    logic [4:0]        command_block;
    logic              command_control;
    logic              command_status;
    logic              command_errors;
    logic              command_refused;
    logic              command_control_write;
    logic              command_clear;
    logic              command_lock_lost_clear;
    logic [3:0]        command_value;

    always_ff @(posedge clock) begin
        if (reset)
            command_valid <= 1'b0;
        else
            command_valid <= access_valid;
        command_selected        <= selected;
        command_block           <= block;
        command_control         <= offset == OFFSET_CONTROL;
        command_status          <= offset == OFFSET_STATUS;
        command_errors          <= offset == OFFSET_ERRORS;
        command_refused         <= refused;
        command_control_write   <= access_write && offset == OFFSET_CONTROL && access_byte_enable[0];
        command_clear           <= access_write && offset == OFFSET_CONTROL && access_byte_enable[1]
                                && access_write_data[8];
        command_lock_lost_clear <= access_write && offset == OFFSET_STATUS && access_byte_enable[0]
                                && access_write_data[2];
        command_value           <= {access_write_data[4], access_write_data[2:0]};
    end

    // decode stage
    logic [4:0]        read_block;
    logic [PARTS-1:0]  read_zeroed;
    logic [BLOCKS-1:0] control_select;
    logic [BLOCKS-1:0] status_select;
    logic              read_errors;
    logic              read_refused;
    logic [BLOCKS-1:0] control_write_select;
    logic [BLOCKS-1:0] clear_select;
    logic [BLOCKS-1:0] lock_lost_clear_select;
    logic [3:0]        select_value;
    logic [BLOCKS-1:0] control_write;
    logic [BLOCKS-1:0] clear;
    logic [BLOCKS-1:0] lock_lost_clear;
    logic [3:0]        control_value;

    always_ff @(posedge clock) begin
        read_block     <= command_block;
        for (int p = 0; p < PARTS; p++)
            read_zeroed[p] <= |(zeroed & command_selected & BLOCKS'(PART_BLOCKS << (p * 5)));
        control_select <= command_selected & {BLOCKS{command_control}};
        status_select  <= command_selected & {BLOCKS{command_status}};
        read_errors    <= command_errors;
        read_refused   <= command_refused;
        select_value   <= command_value;
        for (int b = 0; b < BLOCKS; b++)
            if (block_reset[b]) begin
                control_write_select[b]   <= 1'b0;
                clear_select[b]           <= 1'b0;
                lock_lost_clear_select[b] <= 1'b0;
            end else begin
                control_write_select[b]   <= command_valid && command_selected[b] && command_control_write;
                clear_select[b]           <= command_valid && command_selected[b] && command_clear;
                lock_lost_clear_select[b] <= command_valid && command_selected[b] && command_lock_lost_clear;
            end
    end

    // strobe stage: a select taken just before a reset is dropped too
    always_ff @(posedge clock) begin
        control_value <= select_value;
        for (int b = 0; b < BLOCKS; b++)
            if (block_reset[b]) begin
                control_write[b]   <= 1'b0;
                clear[b]           <= 1'b0;
                lock_lost_clear[b] <= 1'b0;
            end else begin
                control_write[b]   <= control_write_select[b];
                clear[b]           <= clear_select[b];
                lock_lost_clear[b] <= lock_lost_clear_select[b];
            end
    end

    // ------------------------------------------------------------------------
    // Control and status
    // ------------------------------------------------------------------------

    logic [BLOCKS-1:0]      restart;
    logic [BLOCKS-1:0][1:0] pattern_next;
    logic [BLOCKS-1:0]      invert_next;
    logic [BLOCKS-1:0]      enable_next;
    logic [BLOCKS-1:0]      lock_lost_next;

    // A lock that ends in the cycle of a W1C write stays recorded. The lock
    // loss inputs are delayed by the command, decode and strobe stages, so
    // that rule still holds against the access.
    always_comb begin
        pattern_next   = pattern;
        invert_next    = invert;
        enable_next    = enable;
        lock_lost_next = (lock_lost & ~lock_lost_clear) | lock_lost_event;
        for (int b = 0; b < BLOCKS; b++) begin
            if (control_write[b]) begin
                pattern_next[b] = control_value[1:0];
                invert_next[b]  = control_value[2];
                enable_next[b]  = control_value[3];
            end
            if (block_reset[b]) begin
                pattern_next[b]   = '0;
                invert_next[b]    = 1'b0;
                enable_next[b]    = 1'b0;
                lock_lost_next[b] = 1'b0;
            end
        end
    end

    always_ff @(posedge clock) begin
        pattern   <= pattern_next;
        invert    <= invert_next;
        enable    <= enable_next;
        lock_lost <= lock_lost_next;
        for (int b = 0; b < BLOCKS; b++)
            if (block_reset[b]) begin
                restart[b]         <= 1'b0;
                lock_lost_taken[b] <= 1'b0;
                lock_lost_early[b] <= 1'b0;
                lock_lost_event[b] <= 1'b0;
            end else begin
                restart[b]         <= control_write[b] && control_value[2:0] != {invert[b], pattern[b]};
                lock_lost_taken[b] <= b < 16 ? lane_lock_lost[b % 16] : payload_lock_lost[b % 4];
                lock_lost_early[b] <= lock_lost_taken[b];
                lock_lost_event[b] <= lock_lost_early[b];
            end
    end

    // The read mux takes the checker flags from a copy here, so that a
    // checker's own lock flag is not drawn towards the read mux.
    always_ff @(posedge clock) begin
        active <= {payload_enable, lane_active};
        locked <= {payload_locked, lane_locked};
    end

    assign lane_pattern    = pattern[15:0];
    assign lane_invert     = invert[15:0];
    assign lane_enable     = enable[15:0];
    assign lane_restart    = restart[15:0];
    assign payload_pattern = pattern[19:16];
    assign payload_invert  = invert[19:16];
    assign payload_enable  = enable[19:16];
    assign payload_restart = restart[19:16];

    // ------------------------------------------------------------------------
    // Error counts
    // ------------------------------------------------------------------------

    // The 32-bit counts live in distributed RAM, and a single adder visits
    // one block a cycle. A block's errors since its last visit wait in a
    // small counter, which the visit restarts from the errors arriving with
    // it, so the visit takes a bare register. CLEAR empties the counter. The
    // error inputs are delayed one cycle more than the command, decode and
    // strobe stages of CLEAR, so the errors that arrive with a CLEAR reach
    // the counter just after it is emptied and count. A zeroed block reads as 0
    // and its RAM word is ignored until a visit rewrites it, which covers
    // both CLEAR and the device reset. A CLEAR from the visit cycle to the
    // write keeps the block zeroed through the write, so the next visit
    // starts again. The sum is registered before the write, so the carry
    // chain and the route to the RAM are timed apart.
    localparam int LANE_PENDING    = 7;
    localparam int PAYLOAD_PENDING = 9;

    logic [15:0][2:0]                lane_entered;
    logic [3:0][4:0]                 payload_entered;
    logic [15:0][2:0]                lane_delayed;
    logic [3:0][4:0]                 payload_delayed;
    logic [15:0][2:0]                lane_waiting;
    logic [3:0][4:0]                 payload_waiting;
    logic [15:0][2:0]                lane_arrived;
    logic [3:0][4:0]                 payload_arrived;
    logic [15:0][LANE_PENDING-1:0]   lane_pending;
    logic [3:0][PAYLOAD_PENDING-1:0] payload_pending;
    logic [31:0]                     errors_memory [32];
    logic [4:0]                      visit;
    logic [BLOCKS-1:0]               visiting;
    logic [BLOCKS-1:0]               visited;
    logic [BLOCKS-1:0]               visit_cleared;
    logic [BLOCKS-1:0]               written;
    logic [BLOCKS-1:0]               write_cleared;
    logic [4:0]                      write_block;
    logic                            visit_valid;
    logic                            write_valid;
    logic [31:0]                     visit_count;
    logic [PAYLOAD_PENDING-1:0]      visit_pending;
    logic [PAYLOAD_PENDING-1:0]      taken_pending;
    logic [32:0]                     visit_sum;
    logic [31:0]                     write_count;
    logic [4:0]                      visit_next;
    logic                            next_zeroed;
    logic [BLOCKS-1:0]               visit_ahead;
    logic [PARTS-1:0]                zeroed_ahead;
    logic                            clear_ahead;

    // the visited block's pending count, one-hot select
    always_comb begin
        taken_pending = '0;
        for (int b = 0; b < 16; b++)
            taken_pending = taken_pending | ({PAYLOAD_PENDING{visiting[b]}} & PAYLOAD_PENDING'(lane_pending[b]));
        for (int c = 0; c < 4; c++)
            taken_pending = taken_pending | ({PAYLOAD_PENDING{visiting[16+c]}} & payload_pending[c]);
    end

    always_ff @(posedge clock) begin
        for (int b = 0; b < 16; b++) begin
            lane_entered[b] <= block_reset[b] ? '0 : lane_errors[b];
            lane_delayed[b] <= block_reset[b] ? '0 : lane_entered[b];
            lane_waiting[b] <= block_reset[b] ? '0 : lane_delayed[b];
            lane_arrived[b] <= block_reset[b] ? '0 : lane_waiting[b];
            if (block_reset[b] || clear[b])
                lane_pending[b] <= '0;
            else if (visiting[b])
                lane_pending[b] <= LANE_PENDING'(lane_arrived[b]);
            else
                lane_pending[b] <= lane_pending[b] + LANE_PENDING'(lane_arrived[b]);
        end
        for (int c = 0; c < 4; c++) begin
            payload_entered[c] <= block_reset[16+c] ? '0 : payload_errors[c];
            payload_delayed[c] <= block_reset[16+c] ? '0 : payload_entered[c];
            payload_waiting[c] <= block_reset[16+c] ? '0 : payload_delayed[c];
            payload_arrived[c] <= block_reset[16+c] ? '0 : payload_waiting[c];
            if (block_reset[16+c] || clear[16+c])
                payload_pending[c] <= '0;
            else if (visiting[16+c])
                payload_pending[c] <= PAYLOAD_PENDING'(payload_arrived[c]);
            else
                payload_pending[c] <= payload_pending[c] + PAYLOAD_PENDING'(payload_arrived[c]);
        end
    end

    // visit: read the count and take the pending errors, add, then write
    // The zeroed flag of the next block is looked up two cycles ahead in
    // four parts, with the CLEAR of the cycle between taken from its select.
    // No write reaches that block in those cycles, so the flag can only be
    // set there.
    assign visit_next  = visiting[BLOCKS-1] ? '0 : visit + 5'd1;
    assign visit_ahead = {visiting[BLOCKS-3:0], visiting[BLOCKS-1:BLOCKS-2]};
    assign visit_sum  = {1'b0, visit_count} + 33'(visit_pending);

    always_ff @(posedge clock) begin
        if (reset_count) begin
            zeroed_ahead  <= '1;
            clear_ahead   <= 1'b1;
            next_zeroed   <= 1'b1;
            visit         <= '0;
            visiting      <= BLOCKS'(1);
            visited       <= '0;
            visit_cleared <= '0;
            written       <= '0;
            write_cleared <= '0;
            visit_valid   <= 1'b0;
            write_valid   <= 1'b0;
            zeroed        <= '1;
        end else begin
            visit         <= visit_next;
            visiting      <= {visiting[BLOCKS-2:0], visiting[BLOCKS-1]};
            visited       <= visiting;
            visit_cleared <= visiting & clear;
            written       <= visited;
            write_cleared <= visit_cleared | (visited & clear);
            visit_valid   <= 1'b1;
            write_valid   <= visit_valid;
            zeroed        <= (zeroed & ~(written & ~write_cleared)) | clear;
            for (int p = 0; p < PARTS; p++)
                zeroed_ahead[p] <= |((zeroed | clear) & visit_ahead & BLOCKS'(PART_BLOCKS << (p * 5)));
            clear_ahead   <= |(clear_select & visit_ahead);
            next_zeroed   <= |zeroed_ahead || clear_ahead;
        end
        visit_count   <= next_zeroed ? 32'd0 : errors_memory[visit];
        visit_pending <= taken_pending;
        write_count   <= visit_sum[32] ? 32'hFFFFFFFF : visit_sum[31:0];
    end

    // The write address is encoded from the one-hot written flags and not
    // taken from a flop. The write address inputs of a LUT RAM need about
    // 40 ps more hold than a flop input, and a flop in the next slice left
    // too little, so the encoding LUT is kept in every address path.
    always_comb begin
        write_block = '0;
        for (int b = 0; b < BLOCKS; b++)
            write_block = write_block | ({5{written[b]}} & 5'(b));
    end

    always_ff @(posedge clock) begin
        if (write_valid)
            errors_memory[write_block] <= write_count;
    end

    // ------------------------------------------------------------------------
    // Read mux
    // ------------------------------------------------------------------------

    // The decode stage gives one select per block and register, and the
    // read stage gathers the fields of each channel (its four lanes and its
    // payload checker) into a group. The groups and the count are ORed on
    // the way out, and the link registers the result.
    // The zeroed flag of the read block is taken a cycle before its RAM
    // word, so a write or CLEAR in between gives the count before it, which
    // the count still held during the access.

    logic [GROUPS-1:0][4:0] group_next;
    logic [GROUPS-1:0][4:0] group_field;
    logic [31:0]            errors_part;
    logic                   read_error;
    logic [4:0]             field;

    always_comb begin
        group_next = '0;
        for (int b = 0; b < BLOCKS; b++)
            group_next[b < 16 ? b / 4 : b - 16] |= ({5{control_select[b]}} & {enable[b], 1'b0, invert[b], pattern[b]})
                                                | ({5{status_select[b]}} & {2'b0, lock_lost[b], locked[b], active[b]});
    end

    always_ff @(posedge clock) begin
        group_field <= group_next;
        if (read_errors && !read_refused && !(|read_zeroed))
            errors_part <= errors_memory[read_block];
        else
            errors_part <= '0;
        read_error <= read_refused;
    end

    always_comb begin
        field = '0;
        for (int g = 0; g < GROUPS; g++)
            field = field | group_field[g];
    end

    assign access_error     = read_error;
    assign access_read_data = errors_part | {27'b0, field};

`ifndef SYNTHESIS
    // command_valid holds its power-up value until the first edge that sees
    // the device reset: zero after configuration, any value in a simulation
    // started from a random state, where the reset copies start at 1. The
    // check therefore starts on the edge after that one.
    /* verilator lint_off PROCASSINIT */
    logic reset_seen = 1'b0;
    /* verilator lint_on PROCASSINIT */

    always @(posedge clock) begin
        if (reset_seen && command_valid && (reset_count || |reset_group))
            $error("client_test_registers: command while the registers are in reset");
        if (reset)
            reset_seen <= 1'b1;
    end
`endif

endmodule
