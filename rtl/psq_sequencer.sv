// ============================================================================
// psq_sequencer.sv  Next-address decision and sequencer state
// ============================================================================

module psq_sequencer #(
    parameter int WINDOW_ENTRIES = 40
) (
    input  logic        clk,
    input  logic        rst_n,

    input  logic        start,
    input  logic        stop,
    input  logic        clear,
    input  logic [12:0] start_addr,
    input  logic [3:0]  bank_owner,
    input  logic [7:0]  round_trip,

    output logic [10:0] bank_addr,
    output logic [3:0]  bank_read,

    input  logic [23:0] c_instr,
    output logic [3:0]  c_load,
    output logic [1:0]  c_sel,
    output logic        m_load,
    output logic        issue,

    output logic        p_valid,
    output logic [12:0] p_addr,
    output logic        p_match,
    output logic        p_last,
    output logic        p_epoch,
    output logic [7:0]  p_slot,

    input  logic [7:0]  ckpt_slot,
    output logic [63:0] ckpt_state,
    input  logic        branch_req,
    input  logic        branch_match,
    input  logic [63:0] restored_state,

    input  logic        fifo_error,
    input  logic        clock_lost,
    input  logic        cal_error,
    input  logic        bist_error,

    output logic        running,
    output logic        error,
    output logic [3:0]  error_code,
    output logic [12:0] last_addr,
    output logic [31:0] vector_count
);

    // ------------------------------------------------------------------------
    // Encodings
    // ------------------------------------------------------------------------
    localparam logic [3:0] OP_REPEAT  = 4'h1;
    localparam logic [3:0] OP_LOOP    = 4'h2;
    localparam logic [3:0] OP_ENDLOOP = 4'h3;
    localparam logic [3:0] OP_CALL    = 4'h4;
    localparam logic [3:0] OP_RETURN  = 4'h5;
    localparam logic [3:0] OP_JUMP    = 4'h6;
    localparam logic [3:0] OP_MSTART  = 4'h7;
    localparam logic [3:0] OP_MATCH   = 4'h8;
    localparam logic [3:0] OP_HALT    = 4'h9;

    localparam logic [3:0] ERR_NONE           = 4'd0;
    localparam logic [3:0] ERR_ILLEGAL_OPCODE = 4'd1;
    localparam logic [3:0] ERR_LOOP_OVERFLOW  = 4'd2;
    localparam logic [3:0] ERR_LOOP_UNDERFLOW = 4'd3;
    localparam logic [3:0] ERR_CALL_OVERFLOW  = 4'd4;
    localparam logic [3:0] ERR_CALL_UNDERFLOW = 4'd5;
    localparam logic [3:0] ERR_MATCH_ILLEGAL  = 4'd6;
    localparam logic [3:0] ERR_HOST_BANK      = 4'd7;
    localparam logic [3:0] ERR_RETURN_FIFO    = 4'd8;
    localparam logic [3:0] ERR_RETURN_CLOCK   = 4'd9;
    localparam logic [3:0] ERR_CALIBRATION    = 4'd10;
    localparam logic [3:0] ERR_BIST_FAIL      = 4'd11;

    localparam logic [7:0] FULL_RATE_LIMIT = 8'(WINDOW_ENTRIES + 7);
    localparam logic [7:0] WINDOW_SIZE     = 8'(WINDOW_ENTRIES);

    // ------------------------------------------------------------------------
    // Registers
    // ------------------------------------------------------------------------
    // fetch
    logic        fetch_active;
    logic [12:0] fetch_addr;

    // stage A, word on the bank output
    logic        a_valid;
    logic [12:0] a_addr;
    logic        a_missing;
    logic        a_epoch;
    logic        a_match;

    // stage C, word in the capture register
    logic        c_valid;
    logic [12:0] c_addr;
    logic        c_missing;
    logic        c_live;
    logic        c_slot;
    logic        c_epoch;
    logic        c_match;
    logic        c_last;
    logic        c_ready;
    logic        c_at_start;

    // stage M, word in the bank-mux register
    logic        m_valid;
    logic [12:0] m_addr;
    logic [15:0] m_remaining;
    logic        m_final;
    logic        m_match;
    logic        m_last;
    logic        m_epoch;

    // throttle
    logic [7:0]  throttle_phase;
    logic        allow;

    // loops and return stack
    logic [15:0] loop_count [2];
    logic [1:0]  loop_depth;
    logic        loop_last;
    logic [12:0] return_addr [2];
    logic [1:0]  return_depth;
    logic [12:0] return_top;

    // match block and restore
    logic        match_mode;
    logic [12:0] match_start;
    logic [12:0] match_start_next;
    logic [12:0] match_target;
    logic [12:0] match_resume;
    logic        epoch;
    logic        branch_pending;
    logic        branch_load;
    logic [12:0] branch_addr;

    // ------------------------------------------------------------------------
    // Pipeline handshake
    // ------------------------------------------------------------------------
    logic m_final_now;
    logic m_open;
    logic m_done;
    logic c_move;
    logic a_take;
    logic read_go;
    logic restore_go;

    // A pending branch ends a REPEAT in M, so the target is not delayed.
    assign m_final_now = m_final | branch_pending;
    assign issue       = m_valid & allow;
    assign m_open      = ~m_valid | (m_final & allow);
    assign m_done      = issue & m_final_now;
    assign c_move      = c_valid & (~m_valid | m_done);
    assign a_take      = a_valid & (~c_valid | c_move);
    assign read_go     = fetch_active & (~a_valid | a_take);
    assign restore_go  = read_go & branch_pending;

    // ------------------------------------------------------------------------
    // Decode of the word leaving C
    // ------------------------------------------------------------------------
    logic [3:0]  opcode;
    logic [12:0] target;
    logic [15:0] count;
    logic        word_live;
    logic        word_branch;
    logic        op_jump;
    logic        op_call;
    logic        op_return;
    logic        op_endloop;
    logic        op_match;
    logic        target_taken;
    logic        take_target;
    logic        take_return;

    assign opcode = c_instr[23:20];
    assign target = c_instr[12:0];
    assign count  = c_instr[15:0];

    // operand bits 59:56 and the zero field of the state word are ignored
    logic [5:0] unused_fields;

    assign unused_fields = {c_instr[19:16], restored_state[1:0]};

    // Shadow words behind a restore and missing words execute nothing. The
    // branch decision uses c_ready, a copy of the C flags in one register, to
    // keep the select path to the bank pins two gates deep.
    assign word_live   = c_valid & c_live & ~c_missing & ~branch_pending & m_open;
    assign word_branch = c_ready & ~branch_pending & m_open;

    assign op_jump    = (opcode == OP_JUMP);
    assign op_call    = (opcode == OP_CALL);
    assign op_return  = (opcode == OP_RETURN);
    assign op_endloop = (opcode == OP_ENDLOOP);
    assign op_match   = (opcode == OP_MATCH);

    // A faulty word may select any address, since the fetch stops on the
    // same edge.
    assign target_taken = op_jump | op_call | op_match | (op_endloop & ~loop_last);
    assign take_target  = word_branch & target_taken;
    assign take_return  = word_branch & op_return;

    // ------------------------------------------------------------------------
    // Next address and bank enables
    // ------------------------------------------------------------------------
    logic [12:0] alternate_addr;
    logic [12:0] next_addr;
    logic [3:0]  target_bank;
    logic [3:0]  return_bank;
    logic [3:0]  alternate_bank;
    logic [3:0]  next_bank;

    assign alternate_addr = branch_pending ? branch_addr : fetch_addr;

    always_comb begin
        if (take_target) begin
            next_addr = target;
        end else if (take_return) begin
            next_addr = return_top;
        end else begin
            next_addr = alternate_addr;
        end
    end

    for (genvar bank = 0; bank < 4; bank++) begin : g_bank_select
        assign target_bank[bank]    = (target[12:11] == 2'(bank));
        assign return_bank[bank]    = (return_top[12:11] == 2'(bank));
        assign alternate_bank[bank] = (alternate_addr[12:11] == 2'(bank));
    end

    always_comb begin
        if (take_target) begin
            next_bank = target_bank;
        end else if (take_return) begin
            next_bank = return_bank;
        end else begin
            next_bank = alternate_bank;
        end
    end

    assign bank_addr = next_addr[10:0];
    assign bank_read = {4{read_go}} & next_bank & ~bank_owner;

    // ------------------------------------------------------------------------
    // Errors
    // ------------------------------------------------------------------------
    logic       op_illegal;
    logic       block_forbidden;
    logic       match_illegal;
    logic [3:0] word_error;
    logic [3:0] input_error;
    logic [3:0] new_error;
    logic       halt_error;

    assign op_illegal = opcode[3] & (opcode[2] | opcode[1]);

    assign block_forbidden = (opcode == OP_LOOP)
                           | op_endloop
                           | op_call
                           | op_return
                           | op_jump
                           | (opcode == OP_HALT)
                           | ((opcode == OP_MSTART) & ~c_at_start);

    assign match_illegal = match_mode ? block_forbidden : (op_match & ~c_slot);

    always_comb begin
        if (c_move & c_missing) begin
            word_error = ERR_HOST_BANK;
        end else if (!word_live) begin
            word_error = ERR_NONE;
        end else if (op_illegal) begin
            word_error = ERR_ILLEGAL_OPCODE;
        end else if (match_illegal) begin
            word_error = ERR_MATCH_ILLEGAL;
        end else if ((opcode == OP_LOOP) && (loop_depth == 2'd2)) begin
            word_error = ERR_LOOP_OVERFLOW;
        end else if (word_branch && op_endloop && (loop_depth == 2'd0)) begin
            word_error = ERR_LOOP_UNDERFLOW;
        end else if (word_branch && op_call && (return_depth == 2'd2)) begin
            word_error = ERR_CALL_OVERFLOW;
        end else if (word_branch && op_return && (return_depth == 2'd0)) begin
            word_error = ERR_CALL_UNDERFLOW;
        end else begin
            word_error = ERR_NONE;
        end
    end

    always_comb begin
        if (fifo_error) begin
            input_error = ERR_RETURN_FIFO;
        end else if (cal_error) begin
            input_error = ERR_CALIBRATION;
        end else if (bist_error) begin
            input_error = ERR_BIST_FAIL;
        end else begin
            input_error = ERR_NONE;
        end
    end

    // STOP discards the word in C, so its errors are not raised
    assign new_error  = ((word_error != ERR_NONE) && !stop) ? word_error : input_error;
    assign halt_error = (new_error != ERR_NONE);

    // ------------------------------------------------------------------------
    // Execution
    // ------------------------------------------------------------------------
    logic        word_ok;
    logic        branch_ok;
    logic        exec_repeat;
    logic        exec_loop;
    logic        exec_endloop;
    logic        exec_call;
    logic        exec_return;
    logic        exec_mstart;
    logic        exec_match;
    logic        exec_halt;
    logic        halt;
    logic [15:0] count_at_least_one;
    logic        count_single;

    assign word_ok   = word_live & (word_error == ERR_NONE);
    assign branch_ok = word_ok & ~c_slot;

    assign exec_repeat  = word_ok & (opcode == OP_REPEAT);
    assign exec_loop    = word_ok & (opcode == OP_LOOP);
    assign exec_mstart  = word_ok & (opcode == OP_MSTART);
    assign exec_halt    = word_ok & (opcode == OP_HALT);
    assign exec_endloop = branch_ok & op_endloop;
    assign exec_call    = branch_ok & op_call;
    assign exec_return  = branch_ok & op_return;
    assign exec_match   = branch_ok & op_match;

    assign halt = stop | exec_halt | halt_error;

    // count 0 is taken as 1
    assign count_single       = (count[15:1] == 15'd0);
    assign count_at_least_one = count_single ? 16'd1 : count;

    // ------------------------------------------------------------------------
    // Fetch and stage A
    // ------------------------------------------------------------------------
    // While fetching, stages A and C are refilled on every edge that empties
    // them, so their valid bits clear only on start or halt.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            fetch_active <= 1'b0;
            fetch_addr   <= '0;
        end else if (start) begin
            // START and STOP in one CONTROL write start and then halt
            fetch_active <= ~stop;
            fetch_addr   <= start_addr;
        end else begin
            if (halt) begin
                fetch_active <= 1'b0;
            end
            if (read_go) begin
                fetch_addr <= next_addr + 13'd1;
            end
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            a_valid   <= 1'b0;
            a_addr    <= '0;
            a_missing <= 1'b0;
            a_epoch   <= 1'b0;
            a_match   <= 1'b0;
        end else if (start || halt) begin
            a_valid <= 1'b0;
        end else if (read_go) begin
            a_valid   <= 1'b1;
            a_addr    <= next_addr;
            a_missing <= ~|bank_read;
            a_epoch   <= epoch ^ restore_go;
            a_match   <= (match_mode | exec_mstart) & ~restore_go;
        end
    end

    // ------------------------------------------------------------------------
    // Stage C
    // ------------------------------------------------------------------------
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            c_valid    <= 1'b0;
            c_addr     <= '0;
            c_missing  <= 1'b0;
            c_live     <= 1'b0;
            c_slot     <= 1'b0;
            c_epoch    <= 1'b0;
            c_match    <= 1'b0;
            c_last     <= 1'b0;
            c_ready    <= 1'b0;
            c_at_start <= 1'b0;
        end else if (start || halt) begin
            c_valid    <= 1'b0;
            c_ready    <= 1'b0;
        end else if (a_take) begin
            c_valid    <= 1'b1;
            c_addr     <= a_addr;
            c_missing  <= a_missing;
            c_live     <= ~restore_go;
            c_slot     <= take_target | take_return;
            c_epoch    <= a_epoch;
            c_match    <= a_match | exec_mstart;
            c_last     <= exec_match;
            c_ready    <= ~restore_go & ~a_missing & ~(take_target | take_return);
            c_at_start <= (a_addr == match_start_next);
        end
    end

    for (genvar bank = 0; bank < 4; bank++) begin : g_capture_load
        assign c_load[bank] = a_take & ~a_missing & (a_addr[12:11] == 2'(bank));
    end

    assign c_sel  = c_addr[12:11];
    assign m_load = c_move;

    // ------------------------------------------------------------------------
    // Stage M
    // ------------------------------------------------------------------------
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            m_valid     <= 1'b0;
            m_addr      <= '0;
            m_remaining <= '0;
            m_final     <= 1'b1;
            m_match     <= 1'b0;
            m_last      <= 1'b0;
            m_epoch     <= 1'b0;
        end else if (start || halt_error) begin
            m_valid <= 1'b0;
        end else if (stop) begin
            // STOP ends a REPEAT, and a word still waiting in M leaves once
            if (issue) begin
                m_valid <= 1'b0;
            end
            m_final <= 1'b1;
        end else if (c_move) begin
            m_valid <= 1'b1;
            m_addr  <= c_addr;
            m_match <= c_match | exec_mstart;
            m_last  <= c_last;
            m_epoch <= c_epoch;
            if (exec_repeat) begin
                m_remaining <= count_at_least_one - 16'd1;
                m_final     <= count_single;
            end else begin
                m_remaining <= '0;
                m_final     <= 1'b1;
            end
        end else if (m_done) begin
            m_valid <= 1'b0;
        end else if (issue) begin
            m_remaining <= m_remaining - 16'd1;
            m_final     <= (m_remaining == 16'd1);
        end
    end

    // ------------------------------------------------------------------------
    // Issue to stage P
    // ------------------------------------------------------------------------
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            p_valid <= 1'b0;
            p_addr  <= '0;
            p_match <= 1'b0;
            p_last  <= 1'b0;
            p_epoch <= 1'b0;
            p_slot  <= '0;
        end else begin
            p_valid <= issue;
            if (issue) begin
                p_addr  <= m_addr;
                p_match <= m_match;
                p_last  <= m_last & (m_remaining == 16'd0);
                p_epoch <= m_epoch;
                p_slot  <= ckpt_slot;
            end
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            last_addr    <= '0;
            vector_count <= '0;
        end else if (start) begin
            vector_count <= '0;
        end else if (issue) begin
            last_addr    <= m_addr;
            vector_count <= vector_count + 32'd1;
        end
    end

    // ------------------------------------------------------------------------
    // Throttle
    // ------------------------------------------------------------------------
    // Issues are allowed in the first WINDOW_ENTRIES cycles of every D - 7,
    // so no D - 7 consecutive cycles hold more issues than window entries.
    logic       throttled;
    logic [7:0] span_last;
    logic [7:0] phase_next;

    assign throttled  = (round_trip > FULL_RATE_LIMIT);
    assign span_last  = round_trip - 8'd8;
    assign phase_next = (throttle_phase == span_last) ? 8'd0 : throttle_phase + 8'd1;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            throttle_phase <= '0;
            allow          <= 1'b1;
        end else if (start) begin
            throttle_phase <= '0;
            allow          <= 1'b1;
        end else if (running) begin
            throttle_phase <= phase_next;
            allow          <= ~throttled | (phase_next < WINDOW_SIZE);
        end
    end

    always @(posedge clk) begin
        assert ((issue !== 1'b1) || !throttled || (throttle_phase < WINDOW_SIZE));
    end

    // ------------------------------------------------------------------------
    // Loop counters
    // ------------------------------------------------------------------------
    logic        inner_loop;
    logic [15:0] restored_loop [2];
    logic [1:0]  restored_loop_depth;

    assign inner_loop          = loop_depth[1];
    assign restored_loop[1]    = restored_state[63:48];
    assign restored_loop[0]    = restored_state[47:32];
    assign restored_loop_depth = restored_state[5:4];

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            loop_count[0] <= '0;
            loop_count[1] <= '0;
            loop_depth    <= '0;
            loop_last     <= 1'b0;
        end else if (start) begin
            loop_count[0] <= '0;
            loop_count[1] <= '0;
            loop_depth    <= '0;
            loop_last     <= 1'b0;
        end else if (branch_load) begin
            loop_count[0] <= restored_loop[0];
            loop_count[1] <= restored_loop[1];
            loop_depth    <= restored_loop_depth;
            loop_last     <= (restored_loop[restored_loop_depth[1]] == 16'd1);
        end else if (exec_loop) begin
            loop_count[loop_depth[0]] <= count_at_least_one;
            loop_depth                <= loop_depth + 2'd1;
            loop_last                 <= count_single;
        end else if (exec_endloop) begin
            if (loop_last) begin
                loop_depth <= loop_depth - 2'd1;
                loop_last  <= (loop_count[0] == 16'd1);
            end else begin
                loop_count[inner_loop] <= loop_count[inner_loop] - 16'd1;
                loop_last              <= (loop_count[inner_loop] == 16'd2);
            end
        end
    end

    // ------------------------------------------------------------------------
    // Return stack
    // ------------------------------------------------------------------------
    logic [12:0] restored_return [2];
    logic [1:0]  restored_return_depth;

    assign restored_return[1]    = restored_state[31:19];
    assign restored_return[0]    = restored_state[18:6];
    assign restored_return_depth = restored_state[3:2];

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            return_addr[0] <= '0;
            return_addr[1] <= '0;
            return_depth   <= '0;
            return_top     <= '0;
        end else if (start) begin
            return_addr[0] <= '0;
            return_addr[1] <= '0;
            return_depth   <= '0;
            return_top     <= '0;
        end else if (branch_load) begin
            return_addr[0] <= restored_return[0];
            return_addr[1] <= restored_return[1];
            return_depth   <= restored_return_depth;
            return_top     <= restored_return[restored_return_depth[1]];
        end else if (exec_call) begin
            // a+2 is the fetch address here, since a+1 sits on the bank output
            return_addr[return_depth[0]] <= fetch_addr;
            return_depth                 <= return_depth + 2'd1;
            return_top                   <= fetch_addr;
        end else if (exec_return) begin
            return_depth <= return_depth - 2'd1;
            return_top   <= return_addr[0];
        end
    end

    // ------------------------------------------------------------------------
    // Match block and restore
    // ------------------------------------------------------------------------
    logic        branch_set;

    // The word entering C is compared with the block start ahead of time, so
    // the MSTART check adds no comparator to the error and halt path.
    assign match_start_next = (exec_mstart & ~restore_go & ~start) ? c_addr : match_start;

    assign branch_set = branch_req & fetch_active;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            match_mode   <= 1'b0;
            match_start  <= '0;
            match_target <= '0;
            match_resume <= '0;
            epoch        <= 1'b0;
        end else if (start) begin
            match_mode <= 1'b0;
            epoch      <= 1'b0;
        end else if (restore_go) begin
            match_mode <= 1'b0;
            epoch      <= ~epoch;
        end else if (exec_mstart) begin
            match_mode   <= 1'b1;
            match_start  <= c_addr;
            match_target <= target;
        end else if (exec_match) begin
            match_resume <= fetch_addr;
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            branch_pending <= 1'b0;
            branch_load    <= 1'b0;
            branch_addr    <= '0;
        end else begin
            branch_load <= branch_set;
            if (start || halt) begin
                branch_pending <= 1'b0;
            end else if (branch_set) begin
                branch_pending <= 1'b1;
                branch_addr    <= branch_match ? match_target : match_resume;
            end else if (restore_go) begin
                branch_pending <= 1'b0;
            end
        end
    end

    // ------------------------------------------------------------------------
    // Error code
    // ------------------------------------------------------------------------
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            error_code <= ERR_NONE;
        end else if (start) begin
            error_code <= ERR_NONE;
        end else if (clear || (error_code == ERR_NONE)) begin
            error_code <= new_error;
        end else if (clock_lost && (error_code == ERR_RETURN_FIFO)) begin
            // A lost ret_clk underflows the FIFO long before its own
            // detector fires, so name the cause once it is known.
            error_code <= ERR_RETURN_CLOCK;
        end
    end

    // ------------------------------------------------------------------------
    // Status and checkpoint state
    // ------------------------------------------------------------------------
    assign running = fetch_active | m_valid;
    assign error   = (error_code != ERR_NONE);

    assign ckpt_state = {loop_count[1],
                         loop_count[0],
                         return_addr[1],
                         return_addr[0],
                         loop_depth,
                         return_depth,
                         2'b00};

endmodule
