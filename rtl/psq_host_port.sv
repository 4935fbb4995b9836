// ============================================================================
// psq_host_port.sv  Host packet port, register file and bank loader
// ============================================================================

module psq_host_port #(
    parameter int WINDOW_ENTRIES = 40
) (
    input  logic        hclk,
    input  logic        h_rst_n,
    input  logic        vclk,
    input  logic        v_rst_n,
    input  logic        scan_en,

    input  logic [3:0]  rx_data,
    input  logic        rx_valid,
    output logic [3:0]  tx_data,
    output logic        tx_valid,

    output logic        reg_start,
    output logic        reg_stop,
    output logic        reg_clear,
    output logic        reg_calibrate,
    output logic [12:0] reg_start_addr,
    output logic [3:0]  reg_bank_owner,
    output logic [15:0] reg_timeout,
    output logic        reg_log_wrap,
    output logic        reg_log_match,
    output logic        reg_log_freeze,
    output logic        reg_halt_on_fail,
    output logic        reg_bist_start,

    output logic [10:0] load_addr,
    output logic [63:0] load_data,
    output logic [3:0]  load_write,

    output logic        log_rd_req,
    output logic [8:0]  log_rd_index,
    input  logic        log_rd_done,
    input  logic        log_rd_busy,
    input  logic [63:0] log_rd_data,

    input  logic        seq_running,
    input  logic        window_busy,
    input  logic [3:0]  error_code,
    input  logic        cal_done,
    input  logic        cal_busy,
    input  logic        bist_busy,
    input  logic        bist_done,
    input  logic [7:0]  bist_fail,
    input  logic        log_full,
    input  logic        log_wrapped,
    input  logic        fail_seen,
    input  logic        halt_request,
    input  logic        match_timeout,
    input  logic [7:0]  round_trip,
    input  logic [9:0]  log_count,
    input  logic [12:0] last_addr,
    input  logic [31:0] vector_count,
    input  logic [31:0] match_count,
    input  logic [23:0] fail_count [12]
);

    // ------------------------------------------------------------------------
    // Codes
    // ------------------------------------------------------------------------
    localparam logic [3:0] CMD_WRITE_REG = 4'h1;
    localparam logic [3:0] CMD_READ_REG  = 4'h2;
    localparam logic [3:0] CMD_LOAD      = 4'h3;
    localparam logic [3:0] CMD_READ_LOG  = 4'h4;
    localparam logic [3:0] CMD_BIST      = 4'h5;

    localparam logic [3:0] STATUS_OK       = 4'h0;
    localparam logic [3:0] STATUS_ERROR    = 4'h1;
    localparam logic [3:0] STATUS_REFUSED  = 4'h2;
    localparam logic [3:0] STATUS_BUSY     = 4'h3;
    localparam logic [3:0] STATUS_IN_RESET = 4'h4;

    localparam logic [7:0] ADDR_ID           = 8'h00;
    localparam logic [7:0] ADDR_CONTROL      = 8'h01;
    localparam logic [7:0] ADDR_STATUS       = 8'h02;
    localparam logic [7:0] ADDR_ERROR_CODE   = 8'h03;
    localparam logic [7:0] ADDR_START_ADDR   = 8'h04;
    localparam logic [7:0] ADDR_BANK_OWNER   = 8'h05;
    localparam logic [7:0] ADDR_TIMEOUT      = 8'h06;
    localparam logic [7:0] ADDR_FAIL_CTRL    = 8'h07;
    localparam logic [7:0] ADDR_ROUND_TRIP   = 8'h08;
    localparam logic [7:0] ADDR_LOG_COUNT    = 8'h09;
    localparam logic [7:0] ADDR_LAST_ADDR    = 8'h0A;
    localparam logic [7:0] ADDR_VECTOR_COUNT = 8'h0B;
    localparam logic [7:0] ADDR_MATCH_COUNT  = 8'h0C;
    localparam logic [7:0] ADDR_BIST_STATUS  = 8'h0D;
    localparam logic [7:0] ADDR_CONFIG       = 8'h0E;
    localparam logic [7:0] ADDR_REVISION     = 8'h0F;

    localparam logic [31:0] CHIP_ID        = 32'h5A50_5351;
    localparam logic [7:0]  RETURN_LATENCY = 8'd7;
    localparam logic [7:0]  WINDOW_SIZE    = 8'(WINDOW_ENTRIES);

    // Command FIFO word: mark, then the command nibble and the fields of a
    // first word, or the 64 bits of a LOAD data word.
    localparam int COMMAND_WIDTH  = 65;
    // Response FIFO word: mark, status and 32 data bits.
    localparam int RESPONSE_WIDTH = 37;

    // ------------------------------------------------------------------------
    // Clock-domain crossing
    // ------------------------------------------------------------------------
    logic                      vector_in_reset;
    logic                      host_in_reset;

    logic                      command_push;
    logic [COMMAND_WIDTH-1:0]  command_push_word;
    logic                      command_pop;
    logic [COMMAND_WIDTH-1:0]  command_head;
    logic                      command_empty;
    logic                      command_full;

    logic                      response_push;
    logic [RESPONSE_WIDTH-1:0] response_push_word;
    logic [RESPONSE_WIDTH-1:0] response_head;
    logic                      response_empty;
    logic                      response_full;

    psq_sync u_vector_reset_sync (
        .clk   (hclk),
        .rst_n (h_rst_n),
        .d     (~v_rst_n),
        .q     (vector_in_reset)
    );

    psq_sync u_host_reset_sync (
        .clk   (vclk),
        .rst_n (v_rst_n),
        .d     (~h_rst_n),
        .q     (host_in_reset)
    );

    // Each side clears itself only while it sees the other domain in reset.
    psq_async_fifo #(
        .WIDTH      (COMMAND_WIDTH),
        .DEPTH_LOG2 (2)
    ) u_command_fifo (
        .wr_clk   (hclk),
        .wr_rst_n (h_rst_n),
        .wr_clear (vector_in_reset),
        .wr_en    (command_push),
        .wr_data  (command_push_word),
        .wr_full  (command_full),
        .rd_clk   (vclk),
        .rd_rst_n (v_rst_n),
        .rd_clear (host_in_reset),
        .rd_en    (command_pop),
        .rd_data  (command_head),
        .rd_empty (command_empty)
    );

    // The host side takes every response word as soon as it arrives.
    psq_async_fifo #(
        .WIDTH      (RESPONSE_WIDTH),
        .DEPTH_LOG2 (2)
    ) u_response_fifo (
        .wr_clk   (vclk),
        .wr_rst_n (v_rst_n),
        .wr_clear (host_in_reset),
        .wr_en    (response_push),
        .wr_data  (response_push_word),
        .wr_full  (response_full),
        .rd_clk   (hclk),
        .rd_rst_n (h_rst_n),
        .rd_clear (vector_in_reset),
        .rd_en    (1'b1),
        .rd_data  (response_head),
        .rd_empty (response_empty)
    );

    // One packet at a time keeps both FIFOs far from full.
    command_room  : assert property (@(posedge hclk) !(command_push && command_full));
    response_room : assert property (@(posedge vclk) !(response_push && response_full));

    // ------------------------------------------------------------------------
    // Nibble receiver
    // ------------------------------------------------------------------------
    logic [3:0]  rx_data_pin;
    logic        rx_valid_pin;
    logic        rx_valid_last;
    logic        rx_shift_clk;
    logic [63:0] rx_shift;
    logic        packet_begin;

    // Pin registers carry no reset, so a packet already running when the host
    // reset ends is seen as running and ignored.
    always_ff @(posedge hclk) begin
        rx_data_pin  <= rx_data;
        rx_valid_pin <= rx_valid;
    end

    always_ff @(posedge hclk or negedge h_rst_n) begin
        if (!h_rst_n) begin
            rx_valid_last <= 1'b1;
        end else begin
            rx_valid_last <= rx_valid_pin;
        end
    end

    psq_clock_gate u_rx_shift_gate (
        .clk         (hclk),
        .enable      (rx_valid_pin),
        .test_enable (scan_en),
        .gated_clk   (rx_shift_clk)
    );

    always_ff @(posedge rx_shift_clk) begin
        rx_shift <= {rx_shift[59:0], rx_data_pin};
    end

    // ------------------------------------------------------------------------
    // Packet parser
    // ------------------------------------------------------------------------
    logic       ready;
    logic       receiving;
    logic [3:0] command;
    logic [4:0] nibbles_left;
    logic       in_header;
    logic [8:0] words_left;
    logic       started_in_reset;
    logic       cut_by_reset;
    logic       push_first;
    logic       push_data;
    logic       awaiting;
    logic       expect_register;
    logic       expect_record;
    logic       second_pending;
    logic       segment_end;
    logic       packet_in_reset;
    logic       packet_alive;
    logic       packet_end;
    logic       local_response;
    logic [3:0] local_status;
    logic       response_head_mark;
    logic [3:0] response_head_status;
    logic       first_word_take;
    logic       second_word_take;
    logic       response_complete;

    assign packet_begin = rx_valid_pin & ~rx_valid_last & ready;
    assign segment_end  = receiving & rx_valid_pin & (nibbles_left == 5'd1);

    // a packet that starts in reset is answered IN_RESET, one cut by it ERROR
    assign packet_in_reset = packet_begin ? vector_in_reset : started_in_reset;
    assign packet_alive    = packet_begin ? ~vector_in_reset
                                          : ~(started_in_reset | cut_by_reset | vector_in_reset);

    // a packet is complete at its last nibble, or at once for BIST
    always_comb begin
        packet_end = 1'b0;
        if (packet_begin) begin
            packet_end = (rx_data_pin == CMD_BIST);
        end else if (segment_end && !in_header) begin
            packet_end = (command != CMD_LOAD) || (words_left == 9'd1);
        end
    end

    // responses made on this side
    always_comb begin
        local_response = 1'b0;
        local_status   = STATUS_ERROR;
        if (packet_begin) begin
            local_response = !(rx_data_pin == CMD_WRITE_REG || rx_data_pin == CMD_READ_REG ||
                               rx_data_pin == CMD_LOAD || rx_data_pin == CMD_READ_LOG ||
                               rx_data_pin == CMD_BIST);
        end else if (receiving && !rx_valid_pin) begin
            local_response = 1'b1;
        end else if (awaiting && vector_in_reset) begin
            local_response = 1'b1;
        end
        if (packet_end) begin
            local_response = ~packet_alive;
            if (packet_in_reset) begin
                local_status = STATUS_IN_RESET;
            end
        end
    end

    always_ff @(posedge hclk or negedge h_rst_n) begin
        if (!h_rst_n) begin
            receiving        <= 1'b0;
            command          <= 4'h0;
            nibbles_left     <= 5'd0;
            in_header        <= 1'b0;
            words_left       <= 9'd0;
            started_in_reset <= 1'b0;
            cut_by_reset     <= 1'b0;
            push_first       <= 1'b0;
            push_data        <= 1'b0;
            awaiting         <= 1'b0;
            expect_register  <= 1'b0;
            expect_record    <= 1'b0;
        end else begin
            push_first <= 1'b0;
            push_data  <= 1'b0;

            // start of a packet
            if (packet_begin) begin
                command          <= rx_data_pin;
                started_in_reset <= vector_in_reset;
                cut_by_reset     <= 1'b0;
                in_header        <= (rx_data_pin == CMD_LOAD);
                receiving        <= rx_data_pin == CMD_WRITE_REG || rx_data_pin == CMD_READ_REG ||
                                    rx_data_pin == CMD_LOAD || rx_data_pin == CMD_READ_LOG;
                case (rx_data_pin)
                    CMD_WRITE_REG: nibbles_left <= 5'd10;
                    CMD_READ_REG:  nibbles_left <= 5'd2;
                    CMD_LOAD:      nibbles_left <= 5'd6;
                    default:       nibbles_left <= 5'd3;
                endcase
            end

            // fields and LOAD words
            if (receiving) begin
                cut_by_reset <= cut_by_reset | vector_in_reset;
                if (!rx_valid_pin) begin
                    receiving <= 1'b0;
                end else if (segment_end) begin
                    nibbles_left <= 5'd16;
                    if (in_header) begin
                        in_header  <= 1'b0;
                        words_left <= {1'b0, rx_shift[3:0], rx_data_pin} + 9'd1;
                        push_first <= packet_alive;
                    end else if (command == CMD_LOAD) begin
                        words_left <= words_left - 9'd1;
                        push_data  <= packet_alive;
                    end
                end else begin
                    nibbles_left <= nibbles_left - 5'd1;
                end
            end

            // hand over to the vector domain
            if (packet_end) begin
                receiving <= 1'b0;
                if (packet_alive) begin
                    push_first      <= (command != CMD_LOAD) || packet_begin;
                    awaiting        <= 1'b1;
                    expect_register <= ~packet_begin & (command == CMD_READ_REG);
                    expect_record   <= ~packet_begin & (command == CMD_READ_LOG);
                end
            end

            if (vector_in_reset || response_complete) begin
                awaiting <= 1'b0;
            end
        end
    end

    assign command_push      = push_first | push_data;
    assign command_push_word = push_first ? {1'b1, command, 20'h0, rx_shift[39:0]}
                                          : {1'b0, rx_shift};

    // ------------------------------------------------------------------------
    // Response collection
    // ------------------------------------------------------------------------
    assign response_head_mark   = response_head[36];
    assign response_head_status = response_head[35:32];

    // Words that arrive while no packet awaits them are dropped unread.
    assign first_word_take  = awaiting & ~vector_in_reset & ~response_empty
                            & response_head_mark & ~second_pending;
    assign second_word_take = awaiting & ~vector_in_reset & ~response_empty
                            & second_pending;

    assign response_complete = second_word_take
                             | (first_word_take & ~(expect_record
                                                  & (response_head_status == STATUS_OK)));

    always_ff @(posedge hclk or negedge h_rst_n) begin
        if (!h_rst_n) begin
            second_pending <= 1'b0;
        end else if (vector_in_reset) begin
            second_pending <= 1'b0;
        end else if (first_word_take) begin
            second_pending <= expect_record & (response_head_status == STATUS_OK);
        end else if (second_word_take) begin
            second_pending <= 1'b0;
        end
    end

    // ------------------------------------------------------------------------
    // Transmitter
    // ------------------------------------------------------------------------
    logic        tx_load;
    logic        tx_shift_clk;
    logic [67:0] tx_shift;
    logic [4:0]  tx_count;
    logic        responding;

    assign tx_load = local_response | first_word_take | second_word_take;

    psq_clock_gate u_tx_shift_gate (
        .clk         (hclk),
        .enable      (tx_load | (tx_count != 5'd0)),
        .test_enable (scan_en),
        .gated_clk   (tx_shift_clk)
    );

    always_ff @(posedge tx_shift_clk) begin
        if (local_response) begin
            tx_shift <= {local_status, 64'h0};
        end else if (first_word_take) begin
            tx_shift <= {response_head_status, response_head[31:0], 32'h0};
        end else if (second_word_take) begin
            tx_shift <= {tx_shift[67:32], response_head[31:0]};
        end else begin
            tx_shift <= {tx_shift[63:0], 4'h0};
        end
    end

    always_ff @(posedge hclk or negedge h_rst_n) begin
        if (!h_rst_n) begin
            tx_count   <= 5'd0;
            tx_data    <= 4'h0;
            tx_valid   <= 1'b0;
            responding <= 1'b0;
            ready      <= 1'b1;
        end else begin
            if (tx_count != 5'd0) begin
                tx_data  <= tx_shift[67:64];
                tx_valid <= 1'b1;
                tx_count <= tx_count - 5'd1;
            end else begin
                tx_valid <= 1'b0;
            end

            if (local_response) begin
                tx_count   <= 5'd1;
                responding <= 1'b1;
            end else if (first_word_take) begin
                if (expect_register && response_head_status == STATUS_OK) begin
                    tx_count <= 5'd9;
                end else if (!(expect_record && response_head_status == STATUS_OK)) begin
                    tx_count <= 5'd1;
                end
                responding <= 1'b1;
            end else if (second_word_take) begin
                tx_count <= 5'd17;
            end

            // Ready again in the first cycle with tx_valid low at the pins.
            if (packet_begin) begin
                ready <= 1'b0;
            end else if (responding && !second_pending && tx_count == 5'd0 && !tx_valid) begin
                ready      <= 1'b1;
                responding <= 1'b0;
            end
        end
    end

    // ------------------------------------------------------------------------
    // Command executor
    // ------------------------------------------------------------------------
    typedef enum logic [2:0] {
        EXEC_IDLE,
        EXEC_LOAD,
        EXEC_LOG,
        EXEC_RESPOND,
        EXEC_RESPOND_LOW
    } exec_state_t;

    exec_state_t exec_state;

    logic        head_valid;
    logic        head_mark;
    logic [3:0]  head_command;
    logic [7:0]  head_register;
    logic [15:0] head_value;
    logic        execute;
    logic        control_write;
    logic        start_allowed;
    logic        calibrate_allowed;
    logic        bist_allowed;
    logic        control_refused;
    logic        load_word;
    logic        load_word_last;
    logic [12:0] load_address;
    logic [7:0]  load_words_left;
    logic        load_blocked;
    logic        load_refused;
    logic        log_abandoned;
    logic [3:0]  response_status;
    logic        response_long;
    logic        data_clk;
    logic        data_enable;
    logic [63:0] data_word;
    logic [31:0] read_value;

    assign head_valid    = ~command_empty & ~host_in_reset;
    assign head_mark     = command_head[64];
    assign head_command  = command_head[63:60];
    assign head_register = (head_command == CMD_READ_REG) ? command_head[7:0]
                                                          : command_head[39:32];
    assign head_value    = command_head[15:0];

    assign execute        = (exec_state == EXEC_IDLE) & head_valid & head_mark;
    assign load_word      = (exec_state == EXEC_LOAD) & head_valid & ~head_mark;
    assign load_word_last = load_word & (load_words_left == 8'd0);
    assign command_pop    = ((exec_state == EXEC_IDLE) & head_valid) | load_word;

    // action rules. A CALIBRATE clears CAL_DONE for START from its own write
    // on: START beside it is refused, and so is START in the cycle before
    // the calibration sets cal_busy. BIST waits for a calibration to end, so
    // that it never starts behind a marker that has just left.
    assign start_allowed     = ~seq_running & ~cal_busy & ~reg_calibrate & ~window_busy & cal_done
                             & ~bist_busy;
    assign calibrate_allowed = ~seq_running & ~cal_busy & ~window_busy & ~bist_busy;
    assign bist_allowed      = ~seq_running & ~window_busy & ~bist_busy & ~cal_busy;
    assign control_write     = execute & (head_command == CMD_WRITE_REG)
                             & (head_register == ADDR_CONTROL);
    assign control_refused   = (head_value[0] & (~start_allowed | head_value[3]))
                             | (head_value[3] & ~calibrate_allowed);

    always_ff @(posedge vclk or negedge v_rst_n) begin
        if (!v_rst_n) begin
            exec_state      <= EXEC_IDLE;
            response_status <= STATUS_OK;
            response_long   <= 1'b0;
            load_address    <= 13'd0;
            load_words_left <= 8'd0;
            load_blocked    <= 1'b0;
            load_refused    <= 1'b0;
            log_rd_req      <= 1'b0;
            log_rd_index    <= 9'd0;
            log_abandoned   <= 1'b0;
        end else begin
            log_rd_req <= 1'b0;

            case (exec_state)
                EXEC_IDLE: begin
                    response_long <= 1'b0;
                    if (execute) begin
                        case (head_command)
                            CMD_WRITE_REG: begin
                                response_status <= (control_write && control_refused)
                                                 ? STATUS_REFUSED : STATUS_OK;
                                exec_state      <= EXEC_RESPOND;
                            end
                            CMD_READ_REG: begin
                                response_status <= STATUS_OK;
                                exec_state      <= EXEC_RESPOND;
                            end
                            CMD_LOAD: begin
                                load_address    <= command_head[20:8];
                                load_words_left <= command_head[7:0];
                                load_blocked    <= bist_busy;
                                load_refused    <= 1'b0;
                                exec_state      <= EXEC_LOAD;
                            end
                            CMD_READ_LOG: begin
                                log_rd_req      <= ~bist_busy;
                                log_rd_index    <= command_head[8:0];
                                log_abandoned   <= 1'b0;
                                response_status <= STATUS_REFUSED;
                                if (bist_busy) begin
                                    exec_state <= EXEC_RESPOND;
                                end else begin
                                    exec_state <= EXEC_LOG;
                                end
                            end
                            default: begin
                                response_status <= bist_allowed ? STATUS_OK : STATUS_REFUSED;
                                exec_state      <= EXEC_RESPOND;
                            end
                        endcase
                    end
                end

                // A new packet mark ends a LOAD whose packet was cut.
                EXEC_LOAD: begin
                    if (host_in_reset || (head_valid && head_mark)) begin
                        exec_state <= EXEC_IDLE;
                    end else if (load_word) begin
                        load_address    <= load_address + 13'd1;
                        load_words_left <= load_words_left - 8'd1;
                        if (!reg_bank_owner[load_address[12:11]]) begin
                            load_refused <= 1'b1;
                        end
                        if (load_word_last) begin
                            response_status <= (load_blocked || load_refused
                                                || !reg_bank_owner[load_address[12:11]])
                                             ? STATUS_REFUSED : STATUS_OK;
                            exec_state      <= EXEC_RESPOND;
                        end
                    end
                end

                // The log answers every request, so a request is never left
                // open; after a host reset its answer is dropped.
                EXEC_LOG: begin
                    if (host_in_reset) begin
                        log_abandoned <= 1'b1;
                    end
                    if (log_rd_done || log_rd_busy) begin
                        response_status <= log_rd_done ? STATUS_OK : STATUS_BUSY;
                        response_long   <= log_rd_done;
                        if (log_abandoned || host_in_reset) begin
                            exec_state <= EXEC_IDLE;
                        end else begin
                            exec_state <= EXEC_RESPOND;
                        end
                    end
                end

                EXEC_RESPOND: begin
                    if (response_long && !host_in_reset) begin
                        exec_state <= EXEC_RESPOND_LOW;
                    end else begin
                        exec_state <= EXEC_IDLE;
                    end
                end

                default: begin
                    exec_state <= EXEC_IDLE;
                end
            endcase
        end
    end

    assign response_push      = (exec_state == EXEC_RESPOND) | (exec_state == EXEC_RESPOND_LOW);
    assign response_push_word = (exec_state == EXEC_RESPOND)
                              ? {1'b1, response_status, data_word[63:32]}
                              : {1'b0, 4'h0, data_word[31:0]};

    // ------------------------------------------------------------------------
    // Data word: LOAD data, register read value or fail record
    // ------------------------------------------------------------------------
    assign data_enable = load_word
                       | (execute & (head_command == CMD_READ_REG))
                       | ((exec_state == EXEC_LOG) & log_rd_done);

    psq_clock_gate u_data_gate (
        .clk         (vclk),
        .enable      (data_enable),
        .test_enable (scan_en),
        .gated_clk   (data_clk)
    );

    always_ff @(posedge data_clk) begin
        if (load_word) begin
            data_word <= command_head[63:0];
        end else if (exec_state == EXEC_LOG) begin
            data_word <= log_rd_data;
        end else begin
            data_word <= {read_value, 32'h0};
        end
    end

    assign load_data = data_word;

    // ------------------------------------------------------------------------
    // Bank write strobes
    // ------------------------------------------------------------------------
    // The write address has no reset, so a reset against a LOAD can only
    // clear load_write and cancel the write in flight; the address that a
    // bank sees at a clock edge never changes before it.
    always_ff @(posedge vclk) begin
        if (load_word) begin
            load_addr <= load_address[10:0];
        end
    end

    always_ff @(posedge vclk or negedge v_rst_n) begin
        if (!v_rst_n) begin
            load_write <= 4'h0;
        end else begin
            load_write <= 4'h0;
            if (load_word && !load_blocked) begin
                load_write <= reg_bank_owner & (4'b0001 << load_address[12:11]);
            end
        end
    end

    // ------------------------------------------------------------------------
    // Register file
    // ------------------------------------------------------------------------
    // A halt on fail sets the STOP register, so it reaches the sequencer as a
    // STOP write does. A fail after the sequencer halted requests nothing.
    logic halt_stop;

    assign halt_stop = halt_request & seq_running;

    always_ff @(posedge vclk or negedge v_rst_n) begin
        if (!v_rst_n) begin
            reg_start_addr <= 13'd0;
            reg_bank_owner <= 4'hF;
            reg_timeout    <= 16'd0;
            reg_log_wrap   <= 1'b0;
            reg_log_match  <= 1'b0;
            reg_log_freeze <= 1'b0;
            reg_halt_on_fail <= 1'b0;
            reg_start      <= 1'b0;
            reg_stop       <= 1'b0;
            reg_clear      <= 1'b0;
            reg_calibrate  <= 1'b0;
            reg_bist_start <= 1'b0;
        end else begin
            reg_start      <= 1'b0;
            reg_stop       <= halt_stop;
            reg_clear      <= 1'b0;
            reg_calibrate  <= 1'b0;
            reg_bist_start <= execute & (head_command == CMD_BIST) & bist_allowed;

            if (execute && head_command == CMD_WRITE_REG) begin
                case (head_register)
                    ADDR_CONTROL: begin
                        if (!control_refused) begin
                            reg_start     <= head_value[0];
                            reg_stop      <= head_value[1] | halt_stop;
                            reg_clear     <= head_value[2];
                            reg_calibrate <= head_value[3];
                        end
                    end
                    ADDR_START_ADDR: reg_start_addr <= head_value[12:0];
                    ADDR_BANK_OWNER: reg_bank_owner <= head_value[3:0];
                    ADDR_TIMEOUT:    reg_timeout    <= head_value[15:0];
                    ADDR_FAIL_CTRL: begin
                        reg_log_wrap   <= head_value[0];
                        reg_log_match  <= head_value[1];
                        reg_log_freeze <= head_value[2];
                        reg_halt_on_fail <= head_value[3];
                    end
                    default: ;
                endcase
            end
        end
    end

    // ------------------------------------------------------------------------
    // Register read
    // ------------------------------------------------------------------------
    logic [7:0] revision;

    psq_revision #(
        .BASE_REVISION  (4'd2),
        .METAL_REVISION (4'd0)
    ) u_revision (
        .revision (revision)
    );

    always_comb begin
        read_value = 32'h0;
        case (head_register)
            ADDR_ID:           read_value = CHIP_ID;
            ADDR_STATUS:       read_value = {21'h0, match_timeout, fail_seen, log_wrapped,
                                             log_full, |bist_fail, bist_done, bist_busy,
                                             cal_done, error_code != 4'h0, window_busy,
                                             seq_running};
            ADDR_ERROR_CODE:   read_value = {28'h0, error_code};
            ADDR_START_ADDR:   read_value = {19'h0, reg_start_addr};
            ADDR_BANK_OWNER:   read_value = {28'h0, reg_bank_owner};
            ADDR_TIMEOUT:      read_value = {16'h0, reg_timeout};
            ADDR_FAIL_CTRL:    read_value = {28'h0, reg_halt_on_fail, reg_log_freeze, reg_log_match,
                                             reg_log_wrap};
            ADDR_ROUND_TRIP:   read_value = {24'h0, round_trip};
            ADDR_LOG_COUNT:    read_value = {22'h0, log_count};
            ADDR_LAST_ADDR:    read_value = {19'h0, last_addr};
            ADDR_VECTOR_COUNT: read_value = vector_count;
            ADDR_MATCH_COUNT:  read_value = match_count;
            ADDR_BIST_STATUS:  read_value = {22'h0, bist_busy, bist_done, bist_fail};
            ADDR_CONFIG:       read_value = {16'h0, RETURN_LATENCY, WINDOW_SIZE};
            ADDR_REVISION:     read_value = {24'h0, revision};
            default: begin
                if (head_register[7:4] == 4'h1 && head_register[3:0] < 4'd12) begin
                    read_value = {8'h0, fail_count[head_register[3:0]]};
                end
            end
        endcase
    end

endmodule
