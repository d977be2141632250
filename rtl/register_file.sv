// ============================================================================
// register_file.sv -- Core registers, counters and constant access
// ============================================================================

module register_file #(
    parameter int SYNC_STAGES = 2
) (
    input  logic        clk,
    input  logic        rst,
    input  logic        scan_en,

    // Handshake with the APB bridge
    input  logic        access_request,
    input  logic        access_write,
    input  logic [11:0] access_address,
    input  logic [31:0] access_write_data,
    output logic        access_acknowledge,
    output logic        access_error,
    output logic [31:0] access_read_data,

    // Pipeline state
    input  logic        intake_stopped,
    input  logic        pipeline_busy,

    // Configuration
    output logic        run,
    output logic        skip_marked,
    output logic [47:0] window,
    output logic [3:0]  dup_threshold,

    // Constant memory access
    output logic        cfg_mem_request,
    output logic        cfg_mem_write,
    output logic [3:0]  cfg_mem_select,
    output logic [10:0] cfg_mem_address,
    output logic [38:0] cfg_mem_write_data,
    input  logic [38:0] extrap_mem_read_data,
    input  logic [38:0] fit_mem_read_data,

    // Counter events
    input  logic        event_sent,
    input  logic        track_sent,
    input  logic        missing_sent,
    input  logic        parity_sent,
    input  logic [3:0]  duplicate_removed,
    input  logic        loader_error
);

    // --------------------------------------------------------------------
    // Register map
    // --------------------------------------------------------------------
    localparam logic [11:0] ADDRESS_CTRL               = 12'h000;
    localparam logic [11:0] ADDRESS_STATUS             = 12'h004;
    localparam logic [11:0] ADDRESS_WINDOW0            = 12'h008;
    localparam logic [11:0] ADDRESS_WINDOW1            = 12'h00C;
    localparam logic [11:0] ADDRESS_WINDOW2            = 12'h010;
    localparam logic [11:0] ADDRESS_WINDOW3            = 12'h014;
    localparam logic [11:0] ADDRESS_DUP_THRESHOLD      = 12'h018;
    localparam logic [11:0] ADDRESS_CONST_ADDR         = 12'h01C;
    localparam logic [11:0] ADDRESS_CONST_DATA_LO      = 12'h020;
    localparam logic [11:0] ADDRESS_CONST_DATA_HI      = 12'h024;
    localparam logic [11:0] ADDRESS_EVENT_COUNT        = 12'h040;
    localparam logic [11:0] ADDRESS_TRACK_COUNT        = 12'h044;
    localparam logic [11:0] ADDRESS_DUPLICATE_COUNT    = 12'h048;
    localparam logic [11:0] ADDRESS_MISSING_COUNT      = 12'h04C;
    localparam logic [11:0] ADDRESS_PARITY_COUNT       = 12'h050;
    localparam logic [11:0] ADDRESS_LOADER_ERROR_COUNT = 12'h054;

    localparam logic [3:0]  LAST_MACRO                 = 4'd9;

    typedef enum logic [1:0] {
        IDLE,
        DECODE,
        MEMORY,
        RESPOND
    } state_t;

    state_t                 state;
    logic                   request_sync;
    logic [SYNC_STAGES:0]   settle;
    logic                   stale;

    logic                   command_write;
    logic [11:0]            command_address;
    logic [31:0]            command_data;

    logic                   idle;
    logic [11:0]            window0;
    logic [11:0]            window1;
    logic [11:0]            window2;
    logic [11:0]            window3;
    logic [10:0]            const_word;
    logic [3:0]             const_macro;
    logic [31:0]            const_low;
    logic [6:0]             const_high;
    logic [1:0]             memory_wait;
    logic                   memory_done;
    logic [38:0]            memory_data;

    logic [31:0]            event_count;
    logic [31:0]            track_count;
    logic [31:0]            duplicate_count;
    logic [31:0]            missing_count;
    logic [31:0]            parity_count;
    logic [31:0]            loader_error_count;

    // --------------------------------------------------------------------
    // Request synchronizer
    // --------------------------------------------------------------------
    bit_sync #(.STAGES(SYNC_STAGES)) u_request_sync (
        .clk      (clk),
        .rst      (rst),
        .data_in  (access_request),
        .data_out (request_sync)
    );

    // The synchronizer is cleared by the reset and shows the request again
    // SYNC_STAGES cycles after it. A request seen in that first cycle was
    // raised before the core left reset, so it is refused.
    always_ff @(posedge clk) begin
        if (rst) begin
            settle <= '1;
        end else begin
            settle <= settle << 1;
        end
    end

    assign stale = settle[SYNC_STAGES];

    // --------------------------------------------------------------------
    // Command capture and decode
    // --------------------------------------------------------------------
    always_ff @(posedge clk) begin
        if (state == IDLE && request_sync) begin
            command_write   <= access_write;
            command_address <= access_address;
            command_data    <= access_write_data;
        end
    end

    logic hit_ctrl;
    logic hit_status;
    logic hit_window0;
    logic hit_window1;
    logic hit_window2;
    logic hit_window3;
    logic hit_dup_threshold;
    logic hit_const_addr;
    logic hit_const_low;
    logic hit_const_high;
    logic hit_counter;
    logic mapped;
    logic refused;
    logic accepted;

    assign hit_ctrl          = command_address == ADDRESS_CTRL;
    assign hit_status        = command_address == ADDRESS_STATUS;
    assign hit_window0       = command_address == ADDRESS_WINDOW0;
    assign hit_window1       = command_address == ADDRESS_WINDOW1;
    assign hit_window2       = command_address == ADDRESS_WINDOW2;
    assign hit_window3       = command_address == ADDRESS_WINDOW3;
    assign hit_dup_threshold = command_address == ADDRESS_DUP_THRESHOLD;
    assign hit_const_addr    = command_address == ADDRESS_CONST_ADDR;
    assign hit_const_low     = command_address == ADDRESS_CONST_DATA_LO;
    assign hit_const_high    = command_address == ADDRESS_CONST_DATA_HI;
    assign hit_counter       = command_address >= ADDRESS_EVENT_COUNT
                            && command_address <= ADDRESS_LOADER_ERROR_COUNT
                            && command_address[1:0] == 2'b00;

    assign mapped = hit_ctrl | hit_status | hit_window0 | hit_window1 | hit_window2 | hit_window3
                  | hit_dup_threshold | hit_const_addr | hit_const_low | hit_const_high | hit_counter;

    // Constant access only while the pipeline is empty
    assign refused  = !mapped
                   || ((hit_const_low || hit_const_high) && (!idle || const_macro > LAST_MACRO));
    assign accepted = state == DECODE && !refused;

    logic write_ctrl;
    logic write_window0;
    logic write_window1;
    logic write_window2;
    logic write_window3;
    logic write_dup_threshold;
    logic write_const_addr;
    logic write_const_low;
    logic write_const_high;
    logic read_const_low;
    logic read_const_high;

    assign write_ctrl          = accepted &&  command_write && hit_ctrl;
    assign write_window0       = accepted &&  command_write && hit_window0;
    assign write_window1       = accepted &&  command_write && hit_window1;
    assign write_window2       = accepted &&  command_write && hit_window2;
    assign write_window3       = accepted &&  command_write && hit_window3;
    assign write_dup_threshold = accepted &&  command_write && hit_dup_threshold;
    assign write_const_addr    = accepted &&  command_write && hit_const_addr;
    assign write_const_low     = accepted &&  command_write && hit_const_low;
    assign write_const_high    = accepted &&  command_write && hit_const_high;
    assign read_const_low      = accepted && !command_write && hit_const_low;
    assign read_const_high     = accepted && !command_write && hit_const_high;

    // --------------------------------------------------------------------
    // Handshake sequencing
    // --------------------------------------------------------------------
    always_ff @(posedge clk) begin
        if (rst) begin
            state              <= IDLE;
            access_acknowledge <= 1'b0;
            access_error       <= 1'b0;
            cfg_mem_request    <= 1'b0;
            memory_wait        <= '0;
        end else begin
            cfg_mem_request <= 1'b0;
            case (state)
                IDLE: begin
                    if (request_sync && stale) begin
                        access_acknowledge <= 1'b1;
                        access_error       <= 1'b1;
                        state              <= RESPOND;
                    end else if (request_sync) begin
                        state <= DECODE;
                    end
                end
                DECODE: begin
                    access_error <= refused;
                    if (write_const_high || read_const_low) begin
                        cfg_mem_request <= 1'b1;
                        memory_wait     <= '0;
                        state           <= MEMORY;
                    end else begin
                        access_acknowledge <= 1'b1;
                        state              <= RESPOND;
                    end
                end
                MEMORY: begin
                    memory_wait <= memory_wait + 2'd1;
                    if (memory_done) begin
                        access_acknowledge <= 1'b1;
                        state              <= RESPOND;
                    end
                end
                default: begin
                    if (!request_sync) begin
                        access_acknowledge <= 1'b0;
                        access_error       <= 1'b0;
                        state              <= IDLE;
                    end
                end
            endcase
        end
    end

    // Read data arrives in the second cycle after the request cycle
    assign memory_done = state == MEMORY && memory_wait == 2'd2;
    assign memory_data = cfg_mem_select[3] ? extrap_mem_read_data : fit_mem_read_data;

    // --------------------------------------------------------------------
    // Read data
    // --------------------------------------------------------------------
    logic [31:0] read_value;

    always_comb begin
        read_value = '0;
        case (command_address)
            ADDRESS_CTRL:               read_value[0]     = run;
            ADDRESS_STATUS:             read_value[0]     = idle;
            ADDRESS_WINDOW0:            read_value[11:0]  = window0;
            ADDRESS_WINDOW1:            read_value[11:0]  = window1;
            ADDRESS_WINDOW2:            read_value[11:0]  = window2;
            ADDRESS_WINDOW3:            read_value[11:0]  = window3;
            ADDRESS_DUP_THRESHOLD:      read_value[3:0]   = dup_threshold;
            ADDRESS_CONST_ADDR:         read_value[14:0]  = {const_macro, const_word};
            ADDRESS_CONST_DATA_HI:      read_value[6:0]   = const_high;
            ADDRESS_EVENT_COUNT:        read_value        = event_count;
            ADDRESS_TRACK_COUNT:        read_value        = track_count;
            ADDRESS_DUPLICATE_COUNT:    read_value        = duplicate_count;
            ADDRESS_MISSING_COUNT:      read_value        = missing_count;
            ADDRESS_PARITY_COUNT:       read_value        = parity_count;
            ADDRESS_LOADER_ERROR_COUNT: read_value        = loader_error_count;
            default:                    read_value        = '0;
        endcase
    end

    // The read data stays unchanged while the acknowledge is high
    always_ff @(posedge clk) begin
        if (state == DECODE) begin
            access_read_data <= refused || command_write ? '0 : read_value;
        end else if (memory_done) begin
            access_read_data <= memory_data[31:0];
        end
    end

    // --------------------------------------------------------------------
    // Configuration registers
    // --------------------------------------------------------------------
    logic config_clk;
    logic config_enable;

    assign config_enable = rst | accepted | memory_done;

    clock_gate u_config_gate (
        .clk_in      (clk),
        .enable      (config_enable),
        .test_enable (scan_en),
        .clk_out     (config_clk)
    );

    always_ff @(posedge config_clk) begin
        if (rst) begin
            run <= 1'b0;
        end else if (write_ctrl) begin
            run <= command_data[0];
        end
    end

    always_ff @(posedge config_clk) begin
        if (rst) begin
            window0       <= 12'hFFF;
            window1       <= 12'hFFF;
            window2       <= 12'hFFF;
            window3       <= 12'hFFF;
            dup_threshold <= 4'd6;
        end else begin
            if (write_window0) begin
                window0 <= command_data[11:0];
            end
            if (write_window1) begin
                window1 <= command_data[11:0];
            end
            if (write_window2) begin
                window2 <= command_data[11:0];
            end
            if (write_window3) begin
                window3 <= command_data[11:0];
            end
            if (write_dup_threshold) begin
                dup_threshold <= command_data[3:0];
            end
        end
    end

    // Constant address, stepped after each high-half access
    always_ff @(posedge config_clk) begin
        if (rst) begin
            const_word  <= '0;
            const_macro <= '0;
        end else if (write_const_addr) begin
            const_word  <= command_data[10:0];
            const_macro <= command_data[14:11];
        end else if (write_const_high || read_const_high) begin
            const_word <= const_word + 11'd1;
        end
    end

    always_ff @(posedge config_clk) begin
        if (rst) begin
            const_low  <= '0;
            const_high <= '0;
        end else begin
            if (write_const_low) begin
                const_low <= command_data;
            end
            if (memory_done) begin
                const_high <= memory_data[38:32];
            end
        end
    end

    // Constant bus, held until the next request
    always_ff @(posedge config_clk) begin
        if (rst) begin
            cfg_mem_write  <= 1'b0;
            cfg_mem_select <= '0;
        end else if (write_const_high || read_const_low) begin
            cfg_mem_write  <= write_const_high;
            cfg_mem_select <= const_macro;
        end
    end

    always_ff @(posedge config_clk) begin
        if (write_const_high || read_const_low) begin
            cfg_mem_address    <= const_word;
            cfg_mem_write_data <= {command_data[6:0], const_low};
        end
    end

    assign window = {window3, window2, window1, window0};

    // Reserved for the marked-hit option
    assign skip_marked = 1'b0;

    // --------------------------------------------------------------------
    // Status
    // --------------------------------------------------------------------
    always_ff @(posedge clk) begin
        if (rst) begin
            idle <= 1'b1;
        end else begin
            idle <= intake_stopped & ~pipeline_busy;
        end
    end

    // --------------------------------------------------------------------
    // Counters
    // --------------------------------------------------------------------
    logic       event_pulse;
    logic       track_pulse;
    logic       missing_pulse;
    logic       parity_pulse;
    logic [3:0] duplicate_pulse;
    logic       loader_error_pulse;

    // Events are registered first to keep the adders off the unit outputs
    always_ff @(posedge clk) begin
        if (rst) begin
            event_pulse        <= 1'b0;
            track_pulse        <= 1'b0;
            missing_pulse      <= 1'b0;
            parity_pulse       <= 1'b0;
            duplicate_pulse    <= '0;
            loader_error_pulse <= 1'b0;
        end else begin
            event_pulse        <= event_sent;
            track_pulse        <= track_sent;
            missing_pulse      <= missing_sent;
            parity_pulse       <= parity_sent;
            duplicate_pulse    <= duplicate_removed;
            loader_error_pulse <= loader_error;
        end
    end

    always_ff @(posedge clk) begin
        if (rst) begin
            event_count        <= '0;
            track_count        <= '0;
            duplicate_count    <= '0;
            missing_count      <= '0;
            parity_count       <= '0;
            loader_error_count <= '0;
        end else begin
            event_count        <= event_count + 32'(event_pulse);
            track_count        <= track_count + 32'(track_pulse);
            duplicate_count    <= duplicate_count + 32'(duplicate_pulse);
            missing_count      <= missing_count + 32'(missing_pulse);
            parity_count       <= parity_count + 32'(parity_pulse);
            loader_error_count <= loader_error_count + 32'(loader_error_pulse);
        end
    end

endmodule
