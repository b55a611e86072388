// ============================================================================
// management.sv
// SPI register access, register blocks and alarms
// ============================================================================

module management #(
    parameter int TIMEOUT   = 64,
    parameter bit ENABLE_T5 = 1'b1
) (
    input  logic              management_clock,
    input  logic              management_reset,
    input  logic              management_device_reset,
    input  logic              oscillator_clock,
    input  logic              oscillator_reset,
    input  logic              core_clock,
    input  logic              core_reset,
    input  logic              core_device_reset,
    input  logic              client_clock,
    input  logic              client_reset,
    input  logic              client_device_reset,
    input  logic              line_clock,
    input  logic              line_reset,

    // SPI and alarm pins
    input  logic              spi_sclk,
    input  logic              spi_cs_n,
    input  logic              spi_mosi,
    output logic              spi_miso,
    output logic              alarm_n,

    // management domain
    output logic              client_reset_request,
    output logic              core_reset_request,
    output logic              line_reset_request,

    // oscillator domain, one cycle per loss of lock
    input  logic              line_unlock,
    input  logic              core_unlock,
    input  logic              management_unlock,
    input  logic              datapath_restart,

    // asynchronous status
    input  logic              line_pll_lock,
    input  logic              core_pll_lock,
    input  logic              management_pll_lock,
    input  logic              client_clock_present,

    // core domain
    input  logic              client_clock_gap,
    input  logic [15:0]       client_gap_count,
    input  logic              client_clock_loss,
    input  logic [3:0]        rate_refusal,
    output logic [3:0][2:0]   t_next,
    output logic [3:0]        rate_request,
    input  logic [3:0][2:0]   rate_t,
    input  logic [3:0][2:0]   rate_pending_t,
    input  logic [3:0][2:0]   rate_countdown,
    input  logic [3:0][2:0]   rate_configured,
    input  logic [3:0]        rate_busy,
    input  logic [3:0]        rate_refused,
    input  logic [3:0][5:0]   fifo_level,
    input  logic [3:0][7:0]   core_epoch,
    input  logic [3:0][15:0]  flush_count,
    input  logic [3:0][31:0]  data_rows,
    input  logic [3:0][31:0]  idle_rows,
    input  logic [31:0]       block_number,

    // client domain
    input  logic              lane_loss,
    input  logic              cell_error,
    input  logic              fifo_overflow,
    input  logic [15:0][1:0]  lane_state,
    input  logic [15:0][6:0]  lane_tap,
    input  logic [15:0][4:0]  lane_slip_offset,
    input  logic [15:0][15:0] lane_loss_count,
    input  logic [3:0][15:0]  cell_errors,
    input  logic [3:0][7:0]   client_epoch,
    input  logic [3:0]        channel_up,

    // line domain
    input  logic              interleaver_underflow,
    input  logic              line_running,
    input  logic [1:0]        line_state,
    input  logic [15:0]       underflow_count,

    // test pattern registers, each in its own domain
    output logic              client_test_access_valid,
    output logic              client_test_access_write,
    output logic [8:0]        client_test_access_address,
    output logic [31:0]       client_test_access_write_data,
    output logic [3:0]        client_test_access_byte_enable,
    input  logic [31:0]       client_test_access_read_data,
    input  logic              client_test_access_error,
    output logic              core_test_access_valid,
    output logic              core_test_access_write,
    output logic [7:0]        core_test_access_address,
    output logic [31:0]       core_test_access_write_data,
    output logic [3:0]        core_test_access_byte_enable,
    input  logic [31:0]       core_test_access_read_data,
    input  logic              core_test_access_error,
    output logic              line_test_access_valid,
    output logic              line_test_access_write,
    output logic [7:0]        line_test_access_address,
    output logic [31:0]       line_test_access_write_data,
    output logic [3:0]        line_test_access_byte_enable,
    input  logic [31:0]       line_test_access_read_data,
    input  logic              line_test_access_error
);

    // ------------------------------------------------------------------------
    // SPI target and page decode
    // ------------------------------------------------------------------------

    logic        bus_request;
    logic        bus_write;
    logic [15:0] bus_address;
    logic [31:0] bus_write_data;
    logic [3:0]  bus_byte_enable;
    logic        bus_done;
    logic [31:0] bus_read_data;
    logic        bus_error;

    spi_target spi (
        .clock           (management_clock),
        .reset           (management_reset),
        .spi_sclk        (spi_sclk),
        .spi_cs_n        (spi_cs_n),
        .spi_mosi        (spi_mosi),
        .spi_miso        (spi_miso),
        .bus_request     (bus_request),
        .bus_write       (bus_write),
        .bus_address     (bus_address),
        .bus_write_data  (bus_write_data),
        .bus_byte_enable (bus_byte_enable),
        .bus_done        (bus_done),
        .bus_read_data   (bus_read_data),
        .bus_error       (bus_error)
    );

    logic        global_valid;
    logic [31:0] global_read_data;
    logic        global_error;
    logic        core_request;
    logic        core_done;
    logic [31:0] core_read_data;
    logic        core_error;
    logic        client_request;
    logic        client_done;
    logic [31:0] client_read_data;
    logic        client_error;
    logic        line_request;
    logic        line_done;
    logic [31:0] line_read_data;
    logic        line_error;

    register_bus bus (
        .clock            (management_clock),
        .reset            (management_reset),
        .bus_request      (bus_request),
        .bus_page         (bus_address[15:8]),
        .bus_aligned      (bus_address[1:0] == 2'b00),
        .bus_done         (bus_done),
        .bus_read_data    (bus_read_data),
        .bus_error        (bus_error),
        .global_valid     (global_valid),
        .global_read_data (global_read_data),
        .global_error     (global_error),
        .core_request     (core_request),
        .core_done        (core_done),
        .core_read_data   (core_read_data),
        .core_error       (core_error),
        .client_request   (client_request),
        .client_done      (client_done),
        .client_read_data (client_read_data),
        .client_error     (client_error),
        .line_request     (line_request),
        .line_done        (line_done),
        .line_read_data   (line_read_data),
        .line_error       (line_error)
    );

    // ------------------------------------------------------------------------
    // Global page
    // ------------------------------------------------------------------------

    logic       client_in_reset;
    logic       core_in_reset;
    logic       line_in_reset;
    logic [3:0] status_pll;
    logic [3:0] status_channel_up;
    logic       status_line_running;
    logic [10:0] alarm_set;

    // independent status bits, each synchronized alone
    synchronizer #(.WIDTH(4)) status_stage (
        .clock (management_clock),
        .reset (management_reset),
        .in    ({client_clock_present, management_pll_lock, core_pll_lock, line_pll_lock}),
        .out   (status_pll)
    );

    logic [15:0] client_gaps;

    gray_pointer_sync #(
        .WIDTH (16)
    ) gap_count_crossing (
        .source_clock      (core_clock),
        .source_reset      (core_device_reset),
        .source_value      (client_gap_count),
        .destination_clock (management_clock),
        .destination_reset (management_reset),
        .destination_value (client_gaps)
    );

    synchronizer #(.WIDTH(5)) channel_stage (
        .clock (management_clock),
        .reset (management_reset),
        .in    ({line_running, channel_up}),
        .out   ({status_line_running, status_channel_up})
    );

    global_registers #(
        .ENABLE_T5 (ENABLE_T5)
    ) global_page (
        .clock                (management_clock),
        .reset                (management_reset),
        .device_reset         (management_device_reset),
        .access_valid         (global_valid),
        .access_write         (bus_write),
        .access_address       (bus_address[7:0]),
        .access_write_data    (bus_write_data),
        .access_byte_enable   (bus_byte_enable),
        .access_read_data     (global_read_data),
        .access_error         (global_error),
        .line_pll_lock        (status_pll[0]),
        .core_pll_lock        (status_pll[1]),
        .management_pll_lock  (status_pll[2]),
        .client_in_reset      (client_in_reset),
        .core_in_reset        (core_in_reset),
        .line_in_reset        (line_in_reset),
        .client_clock_present (status_pll[3]),
        .channel_up           (status_channel_up),
        .line_running         (status_line_running),
        .alarm_event          (alarm_set),
        .client_gaps          (client_gaps),
        .client_reset_request (client_reset_request),
        .core_reset_request   (core_reset_request),
        .line_reset_request   (line_reset_request),
        .alarm_n              (alarm_n)
    );

    // ------------------------------------------------------------------------
    // Alarm events
    // ------------------------------------------------------------------------

    // The oscillator events wait in their crossings through a management
    // reset, so a loss of lock that caused or met the reset is still set.
    // The client events wait through a client reset in the same way.
    logic [10:0] alarm_source_event;
    logic [10:0] alarm_source_clock;
    logic [10:0] alarm_source_reset;

    assign alarm_source_event = {management_unlock, client_clock_gap, datapath_restart, core_unlock, line_unlock,
                                 |rate_refusal, interleaver_underflow, fifo_overflow, cell_error, lane_loss,
                                 client_clock_loss};
    assign alarm_source_clock = {oscillator_clock, core_clock, oscillator_clock, oscillator_clock,
                                 oscillator_clock, core_clock, line_clock, client_clock, client_clock,
                                 client_clock, core_clock};
    assign alarm_source_reset = {oscillator_reset, core_reset, oscillator_reset, oscillator_reset,
                                 oscillator_reset, core_reset, line_reset, client_device_reset,
                                 client_device_reset, client_device_reset, core_reset};

    for (genvar a = 0; a < 11; a++) begin : alarm
        event_crossing crossing (
            .source_clock      (alarm_source_clock[a]),
            .source_reset      (alarm_source_reset[a]),
            .source_event      (alarm_source_event[a]),
            .destination_clock (management_clock),
            .destination_reset (management_reset),
            .destination_event (alarm_set[a])
        );
    end

    // ------------------------------------------------------------------------
    // Core page
    // ------------------------------------------------------------------------

    // The crossings carry the low three bits of the page with the offset,
    // and the domain side picks the page or the test bus by them.
    logic        core_access_valid;
    logic        core_access_write;
    logic [10:0] core_access_address;
    logic [31:0] core_access_write_data;
    logic [3:0]  core_access_byte_enable;
    logic [31:0] core_access_read_data;
    logic        core_access_error;
    logic        core_test_page;
    logic [31:0] core_page_read_data;
    logic        core_page_error;

    register_crossing #(.ADDRESS_WIDTH(11), .TIMEOUT(TIMEOUT)) core_crossing (
        .management_clock   (management_clock),
        .management_reset   (management_reset),
        .management_device_reset (management_device_reset),
        .request            (core_request),
        .write              (bus_write),
        .address            (bus_address[10:0]),
        .write_data         (bus_write_data),
        .byte_enable        (bus_byte_enable),
        .done               (core_done),
        .read_data          (core_read_data),
        .error              (core_error),
        .domain_in_reset    (core_in_reset),
        .domain_clock       (core_clock),
        .domain_reset       (core_reset),
        .access_valid       (core_access_valid),
        .access_write       (core_access_write),
        .access_address     (core_access_address),
        .access_write_data  (core_access_write_data),
        .access_byte_enable (core_access_byte_enable),
        .access_read_data   (core_access_read_data),
        .access_error       (core_access_error)
    );

    assign core_test_page                 = core_access_address[10:8] == 3'h6;
    assign core_test_access_valid         = core_access_valid && core_test_page;
    assign core_test_access_write         = core_access_write;
    assign core_test_access_address       = core_access_address[7:0];
    assign core_test_access_write_data    = core_access_write_data;
    assign core_test_access_byte_enable   = core_access_byte_enable;
    assign core_access_read_data          = core_test_page ? core_test_access_read_data : core_page_read_data;
    assign core_access_error              = core_test_page ? core_test_access_error : core_page_error;

    channel_registers core_page (
        .clock              (core_clock),
        .reset              (core_reset),
        .device_reset       (core_device_reset),
        .access_valid       (core_access_valid && !core_test_page),
        .access_write       (core_access_write),
        .access_address     (core_access_address[7:0]),
        .access_write_data  (core_access_write_data),
        .access_byte_enable (core_access_byte_enable),
        .access_read_data   (core_page_read_data),
        .access_error       (core_page_error),
        .t_next             (t_next),
        .rate_request       (rate_request),
        .rate_t             (rate_t),
        .rate_pending_t     (rate_pending_t),
        .rate_countdown     (rate_countdown),
        .rate_configured    (rate_configured),
        .rate_busy          (rate_busy),
        .rate_refused       (rate_refused),
        .fifo_level         (fifo_level),
        .epoch              (core_epoch),
        .flush_count        (flush_count),
        .data_rows          (data_rows),
        .idle_rows          (idle_rows),
        .block_number       (block_number)
    );

    // ------------------------------------------------------------------------
    // Client page
    // ------------------------------------------------------------------------

    // channel_up may come from the core side, so it is synchronized here too
    logic [3:0] client_channel_up;

    synchronizer #(.WIDTH(4)) client_channel_stage (
        .clock (client_clock),
        .reset (client_reset),
        .in    (channel_up),
        .out   (client_channel_up)
    );

    logic        client_access_valid;
    logic        client_access_write;
    logic [10:0] client_access_address;
    logic [31:0] client_access_write_data;
    logic [3:0]  client_access_byte_enable;
    logic [31:0] client_access_read_data;
    logic        client_access_error;
    logic        client_test_page;
    logic [31:0] client_page_read_data;
    logic        client_page_error;

    // The client test pages register their command, decode and read mux, so
    // their read data is ready three client cycles after the strobe. The
    // status page registers its answer too.
    register_crossing #(
        .ADDRESS_WIDTH  (11),
        .TIMEOUT        (TIMEOUT),
        .RESPONSE_DELAY (3)
    ) client_crossing (
        .management_clock   (management_clock),
        .management_reset   (management_reset),
        .management_device_reset (management_device_reset),
        .request            (client_request),
        .write              (bus_write),
        .address            (bus_address[10:0]),
        .write_data         (bus_write_data),
        .byte_enable        (bus_byte_enable),
        .done               (client_done),
        .read_data          (client_read_data),
        .error              (client_error),
        .domain_in_reset    (client_in_reset),
        .domain_clock       (client_clock),
        .domain_reset       (client_reset),
        .access_valid       (client_access_valid),
        .access_write       (client_access_write),
        .access_address     (client_access_address),
        .access_write_data  (client_access_write_data),
        .access_byte_enable (client_access_byte_enable),
        .access_read_data   (client_access_read_data),
        .access_error       (client_access_error)
    );

    // pages 0x04 and 0x05 share the client test bus, told apart by address bit 8
    assign client_test_page               = client_access_address[10:8] != 3'h2;
    assign client_test_access_valid       = client_access_valid && client_test_page;
    assign client_test_access_write       = client_access_write;
    assign client_test_access_address     = client_access_address[8:0];
    assign client_test_access_write_data  = client_access_write_data;
    assign client_test_access_byte_enable = client_access_byte_enable;
    assign client_access_read_data        = client_test_page ? client_test_access_read_data
                                                             : client_page_read_data;
    assign client_access_error            = client_test_page ? client_test_access_error : client_page_error;

    client_registers client_page (
        .clock              (client_clock),
        .access_valid       (client_access_valid && !client_test_page),
        .access_write       (client_access_write),
        .access_address     (client_access_address[7:0]),
        .access_write_data  (client_access_write_data),
        .access_byte_enable (client_access_byte_enable),
        .access_read_data   (client_page_read_data),
        .access_error       (client_page_error),
        .lane_state         (lane_state),
        .lane_tap           (lane_tap),
        .lane_slip_offset   (lane_slip_offset),
        .lane_loss_count    (lane_loss_count),
        .cell_errors        (cell_errors),
        .epoch              (client_epoch),
        .channel_up         (client_channel_up)
    );

    // ------------------------------------------------------------------------
    // Line page
    // ------------------------------------------------------------------------

    logic        line_access_valid;
    logic        line_access_write;
    logic [10:0] line_access_address;
    logic [31:0] line_access_write_data;
    logic [3:0]  line_access_byte_enable;
    logic [31:0] line_access_read_data;
    logic        line_access_error;
    logic        line_test_page;
    logic [31:0] line_page_read_data;
    logic        line_page_error;

    register_crossing #(.ADDRESS_WIDTH(11), .TIMEOUT(TIMEOUT), .RESPONSE_DELAY(2)) line_crossing (
        .management_clock   (management_clock),
        .management_reset   (management_reset),
        .management_device_reset (management_device_reset),
        .request            (line_request),
        .write              (bus_write),
        .address            (bus_address[10:0]),
        .write_data         (bus_write_data),
        .byte_enable        (bus_byte_enable),
        .done               (line_done),
        .read_data          (line_read_data),
        .error              (line_error),
        .domain_in_reset    (line_in_reset),
        .domain_clock       (line_clock),
        .domain_reset       (line_reset),
        .access_valid       (line_access_valid),
        .access_write       (line_access_write),
        .access_address     (line_access_address),
        .access_write_data  (line_access_write_data),
        .access_byte_enable (line_access_byte_enable),
        .access_read_data   (line_access_read_data),
        .access_error       (line_access_error)
    );

    assign line_test_page                 = line_access_address[10:8] == 3'h7;
    assign line_test_access_valid         = line_access_valid && line_test_page;
    assign line_test_access_write         = line_access_write;
    assign line_test_access_address       = line_access_address[7:0];
    assign line_test_access_write_data    = line_access_write_data;
    assign line_test_access_byte_enable   = line_access_byte_enable;
    assign line_access_read_data          = line_test_page ? line_test_access_read_data : line_page_read_data;
    assign line_access_error              = line_test_page ? line_test_access_error : line_page_error;

    line_registers line_page (
        .access_valid       (line_access_valid && !line_test_page),
        .access_write       (line_access_write),
        .access_address     (line_access_address[7:0]),
        .access_write_data  (line_access_write_data),
        .access_byte_enable (line_access_byte_enable),
        .access_read_data   (line_page_read_data),
        .access_error       (line_page_error),
        .line_state         (line_state),
        .underflow_count    (underflow_count)
    );

endmodule
