// ============================================================================
// psq_model.sv  Transaction-level reference model of the sequencer
// ============================================================================

package psq_model_pkg;

    // ------------------------------------------------------------------------
    // Opcodes
    // ------------------------------------------------------------------------
    localparam bit [3:0] OP_NEXT    = 4'h0;
    localparam bit [3:0] OP_REPEAT  = 4'h1;
    localparam bit [3:0] OP_LOOP    = 4'h2;
    localparam bit [3:0] OP_ENDLOOP = 4'h3;
    localparam bit [3:0] OP_CALL    = 4'h4;
    localparam bit [3:0] OP_RETURN  = 4'h5;
    localparam bit [3:0] OP_JUMP    = 4'h6;
    localparam bit [3:0] OP_MSTART  = 4'h7;
    localparam bit [3:0] OP_MATCH   = 4'h8;
    localparam bit [3:0] OP_HALT    = 4'h9;

    // ------------------------------------------------------------------------
    // Error codes
    // ------------------------------------------------------------------------
    localparam bit [3:0] ERR_NONE           = 4'd0;
    localparam bit [3:0] ERR_ILLEGAL_OPCODE = 4'd1;
    localparam bit [3:0] ERR_LOOP_OVERFLOW  = 4'd2;
    localparam bit [3:0] ERR_LOOP_UNDERFLOW = 4'd3;
    localparam bit [3:0] ERR_CALL_OVERFLOW  = 4'd4;
    localparam bit [3:0] ERR_CALL_UNDERFLOW = 4'd5;
    localparam bit [3:0] ERR_MATCH_ILLEGAL  = 4'd6;
    localparam bit [3:0] ERR_HOST_BANK      = 4'd7;
    localparam bit [3:0] ERR_RETURN_FIFO    = 4'd8;
    localparam bit [3:0] ERR_RETURN_CLOCK   = 4'd9;
    localparam bit [3:0] ERR_CALIBRATION    = 4'd10;
    localparam bit [3:0] ERR_BIST_FAIL      = 4'd11;

    // ------------------------------------------------------------------------
    // Channel codes and fixed vectors
    // ------------------------------------------------------------------------
    localparam bit [2:0] CODE_DRIVE_0     = 3'd0;
    localparam bit [2:0] CODE_DRIVE_1     = 3'd1;
    localparam bit [2:0] CODE_DRIVE_OFF   = 3'd2;
    localparam bit [2:0] CODE_EXPECT_LOW  = 3'd3;
    localparam bit [2:0] CODE_EXPECT_HIGH = 3'd4;
    localparam bit [2:0] CODE_EXPECT_OFF  = 3'd5;
    localparam bit [2:0] CODE_MASK        = 3'd6;
    localparam bit [2:0] CODE_KEEP        = 3'd7;

    localparam bit [39:0] IDLE_VECTOR   = 40'h0_FFFF_FFFFF;
    localparam bit [39:0] MARKER_VECTOR = 40'hF_9249_24924;

    localparam int LOG_DEPTH     = 512;
    localparam int LOG_COUNT_MAX = 1023;
    localparam int FAIL_COUNT_MAX = (1 << 24) - 1;

    // base-layer revision, then metal revision
    localparam bit [7:0] REVISION = {4'd2, 4'd0};

    // ------------------------------------------------------------------------
    // Word helpers
    // ------------------------------------------------------------------------
    function automatic bit [63:0] make_word(bit [3:0] opcode, bit [19:0] operand, bit [3:0] timing_set,
                                            bit [35:0] codes);
        return {opcode, operand, timing_set, codes};
    endfunction

    function automatic bit [2:0] channel_code(bit [63:0] word, int channel);
        return word[3*channel +: 3];
    endfunction

    function automatic bit is_compared(bit [2:0] code);
        return (code == CODE_EXPECT_LOW) || (code == CODE_EXPECT_HIGH) || (code == CODE_EXPECT_OFF);
    endfunction

    function automatic bit [11:0] compare_mask(bit [63:0] word);
        bit [11:0] mask;
        for (int channel = 0; channel < 12; channel++) begin
            mask[channel] = is_compared(channel_code(word, channel));
        end
        return mask;
    endfunction

    function automatic string opcode_name(bit [3:0] opcode);
        case (opcode)
            OP_NEXT:    return "NEXT";
            OP_REPEAT:  return "REPEAT";
            OP_LOOP:    return "LOOP";
            OP_ENDLOOP: return "ENDLOOP";
            OP_CALL:    return "CALL";
            OP_RETURN:  return "RETURN";
            OP_JUMP:    return "JUMP";
            OP_MSTART:  return "MSTART";
            OP_MATCH:   return "MATCH";
            OP_HALT:    return "HALT";
            default:    return "ILLEGAL";
        endcase
    endfunction

    // ------------------------------------------------------------------------
    // Sequencer state and records
    // ------------------------------------------------------------------------
    typedef struct {
        bit [12:0] pc;
        bit        done;
        bit        slot;
        bit [12:0] slot_target;
        bit        slot_pass_end;
        int        repeat_left;
        bit [12:0] repeat_addr;
        bit        repeat_pass_end;
        int        loop_depth;
        int        loop_count0;
        int        loop_count1;
        int        ret_depth;
        bit [12:0] ret_addr0;
        bit [12:0] ret_addr1;
        bit        in_block;
        bit [12:0] block_start;
        bit [12:0] block_target;
        bit [12:0] block_end;
        int        saved_loop_depth;
        int        saved_loop_count0;
        int        saved_loop_count1;
        int        saved_ret_depth;
        bit [12:0] saved_ret_addr0;
        bit [12:0] saved_ret_addr1;
    } seq_state_t;

    typedef struct {
        int        seq;
        bit [12:0] addr;
        bit [63:0] word;
        bit        flag;
        bit        pass_end;
        bit        opens_block;
        bit        current;
        bit        target;
    } issue_t;

    typedef struct {
        int        seq;
        bit [12:0] addr;
        bit [11:0] fails;
        bit        flag;
    } fail_record_t;

    // observe() results
    typedef enum int {
        OBSERVE_OK,
        OBSERVE_TARGET,
        OBSERVE_MISMATCH,
        OBSERVE_UNEXPECTED
    } observe_t;

    // decision kinds
    typedef enum int {
        DECIDE_NONE,
        DECIDE_MATCH,
        DECIDE_TIMEOUT
    } decide_t;

    // ------------------------------------------------------------------------
    // Model
    // ------------------------------------------------------------------------
    class psq_model;

        // bank image and registers as the model sees them
        bit [63:0] mem [8192];
        bit [3:0]  bank_owner;
        int        timeout;
        bit        log_wrap;
        bit        log_match;
        bit        halt_on_fail;
        int        round_trip;

        // issue side
        seq_state_t state;
        bit         started;
        bit         finished;
        bit [3:0]   final_error;
        bit         was_cut;
        int         issued;
        bit [12:0]  last_addr;
        issue_t     last_issue;
        issue_t     expected;

        // pending match-loop decision
        bit         branch_pending;
        decide_t    branch_kind;
        int         branch_seq;
        bit [12:0]  branch_addr;
        bit [12:0]  branch_pc;
        int         unmatched;
        int         decisions;
        int         decided_unmatched;
        int         repeats_cut;

        // result side
        int           fail_count [12];
        fail_record_t fails [$];
        int           match_total;
        int           timeout_total;
        bit           match_timeout;
        bit           fail_seen;

        // halt on the fail that sets FAIL_SEEN
        bit           halt_pending;
        int           halt_seq;
        bit [12:0]    halt_addr;
        longint       halt_edge;
        bit           halted;

        function new();
            bank_owner = 4'hF;
            timeout    = 0;
            log_wrap   = 0;
            log_match  = 0;
            halt_on_fail = 0;
            round_trip   = 17;
            halt_pending = 0;
            halted       = 0;
            clear_counters();
            started  = 0;
            finished = 1;
            issued   = 0;
            last_addr = '0;
            final_error = ERR_NONE;
        endfunction

        // --------------------------------------------------------------------
        // Register actions
        // --------------------------------------------------------------------
        function void clear_counters();
            for (int channel = 0; channel < 12; channel++) begin
                fail_count[channel] = 0;
            end
            fails.delete();
            match_total       = 0;
            timeout_total      = 0;
            match_timeout = 0;
            fail_seen     = 0;
            final_error   = ERR_NONE;
        endfunction

        // state after rst_n, for registers that reset
        function void reset();
            bank_owner = 4'hF;
            timeout    = 0;
            log_wrap   = 0;
            log_match  = 0;
            halt_on_fail = 0;
            clear_counters();
            started   = 0;
            finished  = 1;
            issued    = 0;
            last_addr = '0;
            branch_pending = 0;
            halt_pending   = 0;
            halted         = 0;
        endfunction

        function void start(bit [12:0] address);
            clear_counters();
            state = '{default: 0};
            state.pc = address;
            started        = 1;
            finished       = 0;
            was_cut        = 0;
            issued         = 0;
            branch_pending = 0;
            branch_kind    = DECIDE_NONE;
            unmatched      = 0;
            decisions      = 0;
            repeats_cut    = 0;
            halt_pending   = 0;
            halted         = 0;
        endfunction

        // --------------------------------------------------------------------
        // One issue in program order
        // --------------------------------------------------------------------
        // Returns 1 and the issue, or 0 with the error that ends the pattern
        // (ERR_NONE after HALT).
        function automatic bit step(inout seq_state_t s, output issue_t issue, output bit [3:0] error);
            bit [12:0] address;
            bit [63:0] word;
            bit [3:0]  opcode;
            bit [12:0] target;
            int        count;
            bit [12:0] next_pc;
            bit        in_slot;
            bit        halt_after;

            error = ERR_NONE;
            issue = '{default: 0};
            if (s.done) begin
                return 0;
            end

            // further copies of a REPEAT
            if (s.repeat_left > 0) begin
                s.repeat_left--;
                issue.addr     = s.repeat_addr;
                issue.word     = mem[s.repeat_addr];
                issue.flag     = s.in_block;
                issue.pass_end = s.repeat_pass_end && (s.repeat_left == 0);
                return 1;
            end

            address = s.pc;
            word    = mem[address];
            opcode  = word[63:60];
            target  = word[52:40];
            count   = 1;
            next_pc = address + 13'd1;
            in_slot = s.slot;
            halt_after = 0;

            if (bank_owner[address[12:11]]) begin
                error  = ERR_HOST_BANK;
                s.done = 1;
                return 0;
            end

            if (in_slot) begin
                // a branch opcode in a delay slot is taken as NEXT
                s.slot  = 0;
                next_pc = s.slot_target;
                if (opcode == OP_REPEAT) begin
                    count = (word[55:40] == 0) ? 1 : int'(word[55:40]);
                end else if (opcode >= 4'hA) begin
                    error = ERR_ILLEGAL_OPCODE;
                end
            end else begin
                case (opcode)
                    OP_NEXT: begin
                    end
                    OP_REPEAT: begin
                        count = (word[55:40] == 0) ? 1 : int'(word[55:40]);
                    end
                    OP_LOOP: begin
                        if (s.in_block) begin
                            error = ERR_MATCH_ILLEGAL;
                        end else if (s.loop_depth == 2) begin
                            error = ERR_LOOP_OVERFLOW;
                        end else begin
                            s.loop_count1 = s.loop_count0;
                            s.loop_count0 = (word[55:40] == 0) ? 1 : int'(word[55:40]);
                            s.loop_depth++;
                        end
                    end
                    OP_ENDLOOP: begin
                        if (s.in_block) begin
                            error = ERR_MATCH_ILLEGAL;
                        end else if (s.loop_depth == 0) begin
                            error = ERR_LOOP_UNDERFLOW;
                        end else begin
                            s.loop_count0--;
                            if (s.loop_count0 > 0) begin
                                s.slot        = 1;
                                s.slot_target = target;
                            end else begin
                                s.loop_count0 = s.loop_count1;
                                s.loop_count1 = 0;
                                s.loop_depth--;
                            end
                        end
                    end
                    OP_CALL: begin
                        if (s.in_block) begin
                            error = ERR_MATCH_ILLEGAL;
                        end else if (s.ret_depth == 2) begin
                            error = ERR_CALL_OVERFLOW;
                        end else begin
                            s.ret_addr1   = s.ret_addr0;
                            s.ret_addr0   = address + 13'd2;
                            s.ret_depth++;
                            s.slot        = 1;
                            s.slot_target = target;
                        end
                    end
                    OP_RETURN: begin
                        if (s.in_block) begin
                            error = ERR_MATCH_ILLEGAL;
                        end else if (s.ret_depth == 0) begin
                            error = ERR_CALL_UNDERFLOW;
                        end else begin
                            s.slot        = 1;
                            s.slot_target = s.ret_addr0;
                            s.ret_addr0   = s.ret_addr1;
                            s.ret_addr1   = '0;
                            s.ret_depth--;
                        end
                    end
                    OP_JUMP: begin
                        if (s.in_block) begin
                            error = ERR_MATCH_ILLEGAL;
                        end else begin
                            s.slot        = 1;
                            s.slot_target = target;
                        end
                    end
                    OP_MSTART: begin
                        if (s.in_block && (address != s.block_start)) begin
                            error = ERR_MATCH_ILLEGAL;
                        end else if (!s.in_block) begin
                            issue.opens_block   = 1;
                            s.in_block          = 1;
                            s.block_start       = address;
                            s.block_target      = target;
                            s.saved_loop_depth  = s.loop_depth;
                            s.saved_loop_count0 = s.loop_count0;
                            s.saved_loop_count1 = s.loop_count1;
                            s.saved_ret_depth   = s.ret_depth;
                            s.saved_ret_addr0   = s.ret_addr0;
                            s.saved_ret_addr1   = s.ret_addr1;
                        end
                    end
                    OP_MATCH: begin
                        if (!s.in_block) begin
                            error = ERR_MATCH_ILLEGAL;
                        end else begin
                            s.block_end     = address;
                            s.slot          = 1;
                            s.slot_target   = target;
                            s.slot_pass_end = 1;
                        end
                    end
                    OP_HALT: begin
                        if (s.in_block) begin
                            error = ERR_MATCH_ILLEGAL;
                        end else begin
                            halt_after = 1;
                        end
                    end
                    default: begin
                        error = ERR_ILLEGAL_OPCODE;
                    end
                endcase
            end

            if (error != ERR_NONE) begin
                s.done = 1;
                return 0;
            end

            issue.addr     = address;
            issue.word     = word;
            issue.flag     = s.in_block;
            issue.pass_end = in_slot && s.slot_pass_end && (count == 1);
            if (in_slot) begin
                s.repeat_pass_end = s.slot_pass_end;
                s.slot_pass_end   = 0;
            end else begin
                s.repeat_pass_end = 0;
            end
            s.repeat_left = count - 1;
            s.repeat_addr = address;
            s.pc          = next_pc;
            if (halt_after) begin
                s.done = 1;
            end
            return 1;
        endfunction

        // state restored from the checkpoint of a decided match loop
        function automatic seq_state_t restored_state();
            seq_state_t s;
            s = '{default: 0};
            s.loop_depth  = state.saved_loop_depth;
            s.loop_count0 = state.saved_loop_count0;
            s.loop_count1 = state.saved_loop_count1;
            s.ret_depth   = state.saved_ret_depth;
            s.ret_addr0   = state.saved_ret_addr0;
            s.ret_addr1   = state.saved_ret_addr1;
            s.pc          = branch_pc;
            return s;
        endfunction

        // --------------------------------------------------------------------
        // Observation of one issued vector
        // --------------------------------------------------------------------
        // A pending branch target is accepted only when the caller allows it
        // (from the cycle after the deciding result left the synchronizer).
        // The vector at the first O edge after halt_edge is the last one of
        // a halt on fail.
        function automatic observe_t observe(bit [39:0] vector, bit target_allowed, output issue_t issue,
                                             input longint cycle = 0);
            seq_state_t previous;
            seq_state_t candidate;
            issue_t     target_issue;
            bit [3:0]   error;

            if (!started || finished) begin
                issue = '{default: 0};
                return OBSERVE_UNEXPECTED;
            end

            if (branch_pending && target_allowed) begin
                candidate = restored_state();
                if (step(candidate, target_issue, error) && (target_issue.word[39:0] == vector)) begin
                    state          = candidate;
                    branch_pending = 0;
                    target_issue.seq     = issued;
                    target_issue.current = 1;
                    target_issue.target  = 1;
                    record_issue(target_issue);
                    issue = target_issue;
                    halt_check(cycle);
                    return OBSERVE_TARGET;
                end
            end

            previous = state;
            if (!step(state, expected, error)) begin
                finished    = 1;
                final_error = error;
                issue       = '{default: 0};
                return OBSERVE_UNEXPECTED;
            end
            expected.seq     = issued;
            expected.current = !branch_pending;
            issue = expected;

            // A branch may cut a REPEAT that the run-ahead holds in M: the
            // copies left are dropped and the stream goes on in program order.
            if ((expected.word[39:0] != vector) && branch_pending && (previous.repeat_left > 0)) begin
                candidate = previous;
                candidate.repeat_left = 0;
                if (step(candidate, target_issue, error) && (target_issue.word[39:0] == vector)) begin
                    state    = candidate;
                    expected = target_issue;
                    expected.seq     = issued;
                    expected.current = 1'b0;
                    issue = expected;
                    repeats_cut++;
                end
            end
            if (expected.word[39:0] != vector) begin
                return OBSERVE_MISMATCH;
            end
            record_issue(expected);
            if (state.done) begin
                finished    = 1;
                final_error = ERR_NONE;
            end
            halt_check(cycle);
            return OBSERVE_OK;
        endfunction

        function void halt_check(longint cycle);
            if (halt_pending && !finished && (cycle > halt_edge)) begin
                finished    = 1;
                final_error = ERR_NONE;
                halted      = 1;
            end
        endfunction

        function void record_issue(issue_t issue);
            issued++;
            last_addr  = issue.addr;
            last_issue = issue;
        endfunction

        // What the next issue would be, without taking it. Returns 0 when the
        // pattern ends there, with the error (ERR_NONE after HALT).
        function automatic bit peek(output issue_t issue, output bit [3:0] error);
            seq_state_t copy;
            if (!started || finished) begin
                issue = '{default: 0};
                error = final_error;
                return 0;
            end
            copy = state;
            return step(copy, issue, error);
        endfunction

        // The error that ends the pattern within the next issues, if any
        function automatic bit [3:0] error_ahead(int issues);
            seq_state_t copy;
            issue_t     issue;
            bit [3:0]   error;
            if (!started || finished) begin
                return final_error;
            end
            copy = branch_pending ? restored_state() : state;
            for (int index = 0; index < issues; index++) begin
                if (!step(copy, issue, error)) begin
                    return error;
                end
            end
            return ERR_NONE;
        endfunction

        // What the branch target of a pending decision would be.
        function automatic bit peek_target(output issue_t issue, output bit [3:0] error);
            seq_state_t candidate;
            candidate = restored_state();
            return step(candidate, issue, error);
        endfunction

        // The pins went idle where the model expected more: the pattern ends.
        function void end_pattern(bit [3:0] error, bit cut);
            finished    = 1;
            final_error = error;
            was_cut     = cut;
        endfunction

        // --------------------------------------------------------------------
        // Result of one issued vector, in issue order
        // --------------------------------------------------------------------
        // cycle is the vector's O edge. Its result is compared D cycles later,
        // and a halt on fail sets STOP on the edge after the compare, so every
        // vector up to O edge cycle + D + 2 is issued, and the one in M then.
        function automatic decide_t result(issue_t issue, bit [11:0] returned, longint cycle = 0);
            bit [11:0]    mask;
            bit [11:0]    masked;
            fail_record_t record;

            if (!issue.current) begin
                return DECIDE_NONE;
            end
            mask   = compare_mask(issue.word);
            masked = returned & mask;

            // halting event
            if ((!issue.flag || log_match) && (masked != 0) && !fail_seen && halt_on_fail && !finished &&
                !halt_pending) begin
                halt_pending = 1;
                halt_seq     = issue.seq;
                halt_addr    = issue.addr;
                halt_edge    = cycle + longint'(round_trip) + 2;
            end

            // counting and logging
            if ((!issue.flag || log_match) && (masked != 0)) begin
                for (int channel = 0; channel < 12; channel++) begin
                    if (masked[channel] && (fail_count[channel] < FAIL_COUNT_MAX)) begin
                        fail_count[channel]++;
                    end
                end
                fail_seen     = 1;
                record.seq    = issue.seq;
                record.addr   = issue.addr;
                record.fails  = masked;
                record.flag   = issue.flag;
                fails.push_back(record);
            end

            // match-loop decision
            if (!issue.flag || branch_pending) begin
                return DECIDE_NONE;
            end
            if (issue.opens_block) begin
                unmatched = 0;
            end
            if ((mask != 0) && (masked == 0)) begin
                decide(DECIDE_MATCH, issue);
                return DECIDE_MATCH;
            end
            if (issue.pass_end) begin
                unmatched++;
                if ((timeout != 0) && (unmatched == timeout)) begin
                    decide(DECIDE_TIMEOUT, issue);
                    return DECIDE_TIMEOUT;
                end
            end
            return DECIDE_NONE;
        endfunction

        function void decide(decide_t kind, issue_t issue);
            branch_pending    = 1;
            branch_kind       = kind;
            branch_seq        = issue.seq;
            branch_addr       = issue.addr;
            decided_unmatched = unmatched;
            decisions++;
            if (kind == DECIDE_MATCH) begin
                match_total++;
                match_timeout = 0;
                branch_pc     = state.block_target;
            end else begin
                timeout_total++;
                match_timeout = 1;
                branch_pc     = state.block_end + 13'd2;
            end
        endfunction

        // --------------------------------------------------------------------
        // Expected register values
        // --------------------------------------------------------------------
        function int log_count_expected();
            int limit;
            limit = log_wrap ? LOG_COUNT_MAX : LOG_DEPTH;
            return (fails.size() > limit) ? limit : fails.size();
        endfunction

        function bit [31:0] match_count_expected();
            return {timeout_total[15:0], match_total[15:0]};
        endfunction

        function bit [31:0] revision_expected();
            return {24'h0, REVISION};
        endfunction

    endclass

endpackage
