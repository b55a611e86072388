// ============================================================================
// payload_checker.sv
// Sequence checker on the cell words a channel writes
// ============================================================================

module payload_checker #(
    parameter int HELD_LIMIT = 5
) (
    input  logic         clock,
    input  logic         reset,
    input  logic [1:0]   pattern,
    input  logic         invert,
    input  logic         enable,
    input  logic         restart,

    // FIFO write port of the channel
    input  logic         write_enable,
    input  logic [127:0] write_data,

    output logic         locked,
    output logic         lock_lost,
    output logic [4:0]   error_count
);

    // ------------------------------------------------------------------------
    // Word queue
    // ------------------------------------------------------------------------

    // FIFO words can be written three cycles apart, faster than the eight
    // cycles a word takes to check, so every written word goes into an
    // eight-word LUT RAM and is checked from there. The write spacing keeps at
    // most HELD_LIMIT words held, which the assertion below checks.
    logic [127:0] queue [8];
    logic [7:0]   write_slot;
    logic [2:0]   write_index;
    logic [2:0]   read_index;
    logic [3:0]   held;
    logic         push;
    logic         release_word;

    // The write slot is one-hot and encoded in front of the LUT RAM, which
    // gives its write address inputs the extra hold they need over a flop.
    assign push        = write_enable && !reset;
    assign write_index = {|write_slot[7:4],
                          write_slot[7] | write_slot[6] | write_slot[3] | write_slot[2],
                          write_slot[7] | write_slot[5] | write_slot[3] | write_slot[1]};

    // configuration clears the queue, so a read before the first write shows
    // zero rather than an unknown word
    initial
        for (int entry = 0; entry < 8; entry++)
            queue[entry] = '0;

    always_ff @(posedge clock) begin
        if (push)
            queue[write_index] <= write_data;
    end

    // ------------------------------------------------------------------------
    // Chunks
    // ------------------------------------------------------------------------

    // the head word is checked 16 bits a cycle, bit 127 first
    logic [127:0] head_word;
    logic [2:0]   chunk;
    logic         chunk_valid;

    assign head_word    = queue[read_index];
    assign chunk_valid  = held != 4'd0;
    assign release_word = chunk_valid && chunk == 3'd7;

    always_ff @(posedge clock) begin
        if (reset) begin
            write_slot <= 8'b0000_0001;
            read_index <= '0;
            chunk      <= '0;
            held       <= '0;
        end else begin
            if (push)
                write_slot <= {write_slot[6:0], write_slot[7]};
            if (chunk_valid)
                chunk <= chunk + 3'd1;
            if (release_word)
                read_index <= read_index + 3'd1;
            held <= held + 4'(push) - 4'(release_word);
        end
    end

`ifndef SYNTHESIS
    always @(posedge clock)
        if (!reset && push && !release_word && held == 4'(HELD_LIMIT))
            $error("payload_checker: FIFO word written with %0d words already held", held);
`endif

    // ------------------------------------------------------------------------
    // Checker
    // ------------------------------------------------------------------------

    // The queue read is registered as the half word that holds the chunk,
    // because the read index fans out to every LUT RAM of the queue. Each
    // chunk reaches the checker a cycle later for it, and the queue's held
    // words are unchanged.
    logic [63:0] half_word;
    logic [1:0]  half_chunk;
    logic        half_valid;
    logic        data_valid;
    logic [15:0] data;

    always_ff @(posedge clock) begin
        half_valid <= chunk_valid && !reset;
        half_chunk <= chunk[1:0];
        half_word  <= chunk[2] ? head_word[63:0] : head_word[127:64];
    end

    always_ff @(posedge clock) begin
        data_valid <= half_valid && !reset;
        data       <= half_word[63 - 16 * int'(half_chunk) -: 16];
    end

    prbs_checker #(
        .WIDTH (16)
    ) word_checker (
        .clock       (clock),
        .reset       (reset),
        .pattern     (pattern),
        .invert      (invert),
        .enable      (enable),
        .restart     (restart),
        .data_valid  (data_valid),
        .data        (data),
        .locked      (locked),
        .lock_lost   (lock_lost),
        .error_count (error_count)
    );

endmodule
