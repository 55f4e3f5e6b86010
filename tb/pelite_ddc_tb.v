// Top-level testbench of pelite_ddc against vectors from the bit-exact model.
module pelite_ddc_tb;

    localparam ADC_WORDS = 65536;
    localparam EXPECTED_WORDS = 16384;
    localparam OPERATION_WORDS = 16384;
    localparam OPERATION_WIDTH = 8;
    localparam ACK_LIMIT = 1200;
    localparam REPORT_LIMIT = 200;
    localparam MISMATCH_LIMIT = 20;
    localparam WATCHDOG_MAGIC = 32'h0DDC0DDC;
    localparam NO_STREAM = 32'hFFFFFFFF;

    // LATENCIES
    localparam FIRST_STROBE_EDGE = 5677;     // edge E + 5677 raises out_valid with d[160] of frame 1
    localparam ACK_EDGES = 5;                // accepting clk_cfg edge to the edge that raises cfg_ack
    localparam COEF_ACK_EDGES = 7;           // the same for a COEF_RE read or a staged COEF_IM write
    localparam CFG_RELEASE_EDGES = 4;        // first edge seeing rst_cfg_n high to the first that can accept
    localparam SAMP_RELEASE_EDGES = 2;       // the same for rst_samp_n
    localparam SAMP_SETTLE_EDGES = 4;        // rst_samp_n falling to the port clearing its acknowledge path

    // FRAME SCHEDULE
    // In clk_samp edges after E, the first edge that sees rst_samp_n high
    localparam PERIOD = 1536;
    localparam FIRST_SWAP = 1557;
    localparam FIRST_BOUNDARY = 2;           // edge E + 2 takes sample 0
    localparam PASS_START = 1135;            // corrector pass, cycles after each swap
    localparam PASS_END = 1410;
    localparam CLEAR_CYCLES = 256;
    localparam CLEAR_END = 2 + CLEAR_CYCLES; // the clear starts as the internal reset ends, by edge E + 2
    // The pass cycles were measured in one simulation, and a unit may load for six cycles after its
    // last one while its pipeline drains, so every busy window is widened by 8 cycles at both ends.
    localparam BUSY_MARGIN = 8;
    localparam LONGEST_WAIT = PASS_END - PASS_START + 1 + CLEAR_CYCLES + 3 * BUSY_MARGIN;  // a pass, then a clear
    localparam EDGE_HISTORY = 2048;          // more clk_cfg edges than ACK_LIMIT
    localparam NCO_HISTORY = 64;
    localparam EDGE_TALLY = 16;
    // A synchronizer can resolve late only if its input changes close to its clock edge. The input is
    // launched by the other clock, so a late acknowledge needs an edge of each clock within a tenth of
    // a clk_samp cycle during the access.
    localparam real APERTURE = 0.1;
    localparam NEVER = 32'h7FFFFFFF;

    // OPERATIONS
    localparam OP_END = 0;
    localparam OP_WATCHDOG = 1;
    localparam OP_STREAM = 2;
    localparam OP_RELEASE_CFG = 3;
    localparam OP_RELEASE_SAMP = 4;
    localparam OP_ASSERT_CFG = 5;
    localparam OP_ASSERT_SAMP = 6;
    localparam OP_AT_SAMPLE = 7;
    localparam OP_IDLE = 8;
    localparam OP_WRITE = 9;
    localparam OP_READ = 10;
    localparam OP_WINDOW = 11;
    localparam OP_POLL = 12;
    localparam OP_READ_FRAME = 13;
    localparam OP_READ_COEF = 14;
    localparam OP_SAMP_SWEEP = 15;
    localparam OP_CFG_SWEEP = 16;
    localparam OP_WAIT_OUTPUTS = 17;
    localparam OP_FIGURE = 18;

    localparam MODE_EXACT = 0;
    localparam MODE_ORDER = 1;
    localparam MODE_EITHER = 2;

    // REGISTER MAP
    localparam [7:0] ADDR_ID = 8'h00;
    localparam [7:0] ADDR_NCO = 8'h02;
    localparam [7:0] ADDR_STATUS = 8'h04;
    localparam [7:0] ADDR_FRAME = 8'h05;
    localparam [7:0] ADDR_COEF_ADDR = 8'h08;
    localparam [7:0] ADDR_COEF_RE = 8'h09;
    localparam [7:0] ADDR_COEF_IM = 8'h0A;
    localparam [31:0] RESET_SEEN = 32'h00000200;

    // CLOCKS
    real samp_period;
    real cfg_period;
    reg clk_samp = 1'b0;
    reg clk_cfg = 1'b0;

    // DEVICE UNDER TEST
    reg rst_samp_n = 1'b0;
    reg rst_cfg_n = 1'b0;
    reg [11:0] adc_i = 12'd0;
    reg [11:0] adc_q = 12'd0;
    wire [15:0] out_i;
    wire [15:0] out_q;
    wire out_valid;
    reg cfg_req = 1'b0;
    reg cfg_write = 1'b0;
    reg [7:0] cfg_addr = 8'd0;
    reg [31:0] cfg_wdata = 32'd0;
    wire cfg_ack;
    wire [31:0] cfg_rdata;
    wire [7:0] scan_out;

    pelite_ddc dut (
        .clk_samp   (clk_samp),
        .rst_samp_n (rst_samp_n),
        .adc_i      (adc_i),
        .adc_q      (adc_q),
        .out_i      (out_i),
        .out_q      (out_q),
        .out_valid  (out_valid),
        .clk_cfg    (clk_cfg),
        .rst_cfg_n  (rst_cfg_n),
        .cfg_req    (cfg_req),
        .cfg_write  (cfg_write),
        .cfg_addr   (cfg_addr),
        .cfg_wdata  (cfg_wdata),
        .cfg_ack    (cfg_ack),
        .cfg_rdata  (cfg_rdata),
        .scan_en    (1'b0),
        .scan_mode  (1'b0),
        .scan_in    (8'd0),
        .scan_out   (scan_out)
    );

    // VECTORS
    reg [23:0] adc_words [0:ADC_WORDS-1];
    reg [31:0] expected_words [0:EXPECTED_WORDS-1];
    reg [31:0] operation_words [0:OPERATION_WORDS-1];
    integer stream_adc_base [0:3];
    integer stream_adc_length [0:3];
    integer stream_out_base [0:3];
    integer stream_out_length [0:3];
    integer stream_second_base [0:3];
    string test_name;

    // BENCH STATE
    integer errors = 0;
    integer mismatches = 0;
    integer reports = 0;
    reg finished = 1'b0;
    integer watchdog_cycles = 0;
    integer samp_cycle = 0;
    integer cfg_edges = 0;

    task automatic report(input string text);
        begin
            errors = errors + 1;
            if (reports < REPORT_LIMIT)
                $display("ERROR [%0t] %0s: %0s", $time, test_name, text);
            else if (reports == REPORT_LIMIT)
                $display("ERROR [%0t] %0s: further errors are counted only", $time, test_name);
            reports = reports + 1;
        end
    endtask

    task automatic finish_run;
        begin
            if (!finished) begin
                finished = 1'b1;
                coefficient_summary;
                $display("%0s: %0d of %0d output samples compared in the last stream, %0d mismatches, %0d errors in all",
                         test_name, out_index < out_length ? out_index : out_length, out_length, mismatches, errors);
                if (errors == 0) begin
                    $display("BENCH PASS");
                end else begin
                    $display("BENCH FAIL");
                    $error("%0s failed with %0d errors", test_name, errors);
                end
                $finish;
            end
        end
    endtask

    // SAMPLE SIDE
    // edge_index is 0 on the first clk_samp edge that sees rst_samp_n high, so sample n is taken on edge n + 2
    integer edge_index = -1;
    integer adc_base = 0;
    integer adc_length = 0;
    integer samp_low_edges = 0;
    realtime samp_rise_time = 0.0;

    function automatic integer sample_now();
        return edge_index - 2;
    endfunction

    always @(posedge clk_samp) begin
        samp_cycle = samp_cycle + 1;
        samp_rise_time = $realtime;
        if (watchdog_cycles > 0 && samp_cycle >= watchdog_cycles) begin
            report("watchdog expired");
            finish_run;
        end
        if (!rst_samp_n) begin
            edge_index = -1;
            samp_low_edges = samp_low_edges + 1;
        end else begin
            edge_index = edge_index + 1;
            samp_low_edges = 0;
        end
    end

    // Inputs change on the falling edge, clear of any gated clock in the design
    reg [31:0] filler = 32'h1D872B41;

    always @(negedge clk_samp) begin
        filler = {filler[30:0], filler[31] ^ filler[21] ^ filler[1] ^ filler[0]};
        if (rst_samp_n && edge_index >= 1 && edge_index <= adc_length) begin
            adc_i <= adc_words[adc_base + edge_index - 1][23:12];
            adc_q <= adc_words[adc_base + edge_index - 1][11:0];
        end else begin
            // Samples that must not count carry noise rather than zeros
            adc_i <= filler[23:12];
            adc_q <= filler[11:0];
        end
    end

    // OUTPUT CHECK
    reg checking = 1'b0;
    reg running = 1'b0;
    reg hold_reported = 1'b0;
    reg first_alive = 1'b1;
    reg second_alive = 1'b0;
    integer stream_id = 0;
    integer out_index = 0;
    integer out_base = 0;
    integer out_length = 0;
    integer second_base = -1;
    integer since_strobe = 0;
    integer first_strobe_cycle = 0;
    integer last_strobe_cycle = 0;
    reg [31:0] held_sample = 32'd0;

    task automatic compare_output;
        reg [31:0] got;
        reg [31:0] first_word;
        reg [31:0] second_word;
        reg first_fits;
        reg second_fits;
        begin
            got = {out_i, out_q};
            if (out_index < out_length) begin
                first_word = expected_words[out_base + out_index];
                second_word = second_base >= 0 ? expected_words[second_base + out_index] : first_word;
                first_fits = first_alive && got === first_word;
                second_fits = second_alive && got === second_word;
                if (!first_fits && !second_fits) begin
                    mismatches = mismatches + 1;
                    if (mismatches <= MISMATCH_LIMIT)
                        report($sformatf("stream %0d output %0d (frame %0d, n = %0d): expected %04h %04h, got %04h %04h",
                                     stream_id, out_index, 1 + out_index / 192, 32 + out_index % 192,
                                     first_alive || !second_alive ? first_word[31:16] : second_word[31:16],
                                     first_alive || !second_alive ? first_word[15:0] : second_word[15:0], got[31:16], got[15:0]));
                    else
                        errors = errors + 1;
                end else begin
                    first_alive = first_fits;
                    second_alive = second_fits;
                end
                if (out_index == 0)
                    first_strobe_cycle = samp_cycle;
                last_strobe_cycle = samp_cycle;
            end
            out_index = out_index + 1;
            held_sample = got;
        end
    endtask

    always @(negedge clk_samp) begin
        if (checking) begin
            if (out_valid === 1'b1) begin
                // The internal reset follows the pin within four clk_cfg cycles
                if (samp_low_edges >= 12)
                    report("out_valid high while the clk_samp domain is in reset");
                if (out_index == 0 && rst_samp_n && edge_index != FIRST_STROBE_EDGE)
                    report($sformatf("first strobe after the reset on edge E + %0d, expected E + %0d", edge_index,
                                     FIRST_STROBE_EDGE));
                if (running && since_strobe != 7)
                    report($sformatf("out_valid after %0d idle cycles, expected 7 (output %0d)", since_strobe, out_index));
                compare_output;
                running = rst_samp_n;
                since_strobe = 0;
                hold_reported = 1'b0;
            end else if (running) begin
                if (out_valid !== 1'b0)
                    report("out_valid is unknown");
                since_strobe = since_strobe + 1;
                if (since_strobe > 7) begin
                    report($sformatf("gap in out_valid after output %0d", out_index - 1));
                    running = 1'b0;
                end
                if ({out_i, out_q} !== held_sample && !hold_reported) begin
                    report($sformatf("out_i/out_q changed between strobes after output %0d", out_index - 1));
                    hold_reported = 1'b1;
                end
            end
            if (!rst_samp_n)
                running = 1'b0;
            if (out_index == 0 && out_length > 0 && edge_index == FIRST_STROBE_EDGE && out_valid !== 1'b1)
                report($sformatf("no strobe on edge E + %0d after the reset", FIRST_STROBE_EDGE));
        end
    end

    // REGISTER PORT MONITOR
    reg ack_last = 1'b0;
    reg req_last = 1'b0;
    reg cfg_reset_last = 1'b0;
    integer samp_low_cfg_edges = 0;
    integer cfg_release_edge = 0;
    integer samp_release_edge = 0;
    integer request_edge = 0;
    integer samp_edge_at [0:EDGE_HISTORY-1];
    reg edge_close [0:EDGE_HISTORY-1];       // a clk_samp edge within APERTURE of the clk_cfg edge
    realtime samp_offset;

    always @(posedge clk_cfg) begin
        cfg_edges = cfg_edges + 1;
        samp_edge_at[cfg_edges % EDGE_HISTORY] = edge_index;
        samp_offset = $realtime - samp_rise_time;
        edge_close[cfg_edges % EDGE_HISTORY] = samp_offset < APERTURE * samp_period
                                               || samp_offset > (1.0 - APERTURE) * samp_period;
        if (rst_cfg_n && cfg_reset_last)
            cfg_release_edge = cfg_edges;
        if (rst_samp_n && samp_low_cfg_edges > 0)
            samp_release_edge = cfg_edges;
        if (cfg_req && !req_last)
            request_edge = cfg_edges;
        if (checking) begin
            if (cfg_ack === 1'b1 && !ack_last && !req_last && rst_cfg_n)
                report("cfg_ack rose without a request");
            if (cfg_ack !== 1'b0 && cfg_reset_last)
                report("cfg_ack high while rst_cfg_n is low");
            if (cfg_ack !== 1'b0 && samp_low_cfg_edges >= 5)
                report("cfg_ack high while the clk_samp domain is in reset");
        end
        ack_last = cfg_ack === 1'b1;
        req_last = cfg_req;
        cfg_reset_last = !rst_cfg_n;
        samp_low_cfg_edges = rst_samp_n ? 0 : samp_low_cfg_edges + 1;
    end

    // REGISTER PORT MASTER
    event request_raised;
    integer req_sample = 0;
    integer ack_sample = 0;
    integer req_edge = 0;
    integer ack_edge = 0;
    integer group_first_req = 0;
    reg group_open = 1'b0;

    // COEFFICIENT MEMORIES
    localparam STAGE_CLEAR = 0;
    localparam STAGE_SET = 1;
    localparam STAGE_EITHER = 2;

    integer staging = STAGE_CLEAR;           // staging flag as the master knows it
    integer nco_writes = 0;                  // since the clk_samp reset
    reg [10:0] nco_bin [0:NCO_HISTORY-1];
    integer nco_requested [0:NCO_HISTORY-1];
    integer nco_acknowledged [0:NCO_HISTORY-1];
    integer bin_unknown_from = NEVER;        // a cut NCO write leaves the bin unknown from this edge on
    integer carried_until = -1;              // a cut coefficient access may hold the port until this edge
    integer samp_fall_edge = -1;
    integer span_cycles = 0;                 // clk_samp cycles from the accepting edge to the latest free ack
    integer wait_edges = 0;                  // LONGEST_WAIT in clk_cfg edges
    integer coef_exact = 0;
    integer coef_bound = 0;
    integer coef_either = 0;
    integer coef_alone = 0;
    integer write_ack_edges = COEF_ACK_EDGES;
    integer read_edges [0:EDGE_TALLY-1];     // exactly held accesses by their acknowledge edge
    integer write_edges [0:EDGE_TALLY-1];

    always @(negedge rst_samp_n) begin
        samp_fall_edge = cfg_edges;
        staging = STAGE_CLEAR;
        nco_writes = 0;
        bin_unknown_from = NEVER;
        carried_until = -1;
    end

    // Frame F takes the bin of the last NCO write acknowledged before its boundary. A write still in
    // flight there, or acknowledged within BUSY_MARGIN of it, may reach frame F or the frame after it.
    function automatic reg bin_changes(input integer frame);
        integer side;
        integer boundary;
        integer index;
        integer settled;
        integer lowest;
        integer highest;
        begin
            lowest = 2048;
            highest = -1;
            for (side = frame - 1; side <= frame; side = side + 1) begin
                boundary = FIRST_BOUNDARY + side * PERIOD;
                settled = 0;
                for (index = 0; index < nco_writes; index = index + 1) begin
                    if (nco_acknowledged[index] < boundary - BUSY_MARGIN) begin
                        settled = nco_bin[index];
                    end else if (nco_requested[index] < boundary) begin
                        lowest = nco_bin[index] < lowest ? nco_bin[index] : lowest;
                        highest = nco_bin[index] > highest ? nco_bin[index] : highest;
                    end
                end
                lowest = settled < lowest ? settled : lowest;
                highest = settled > highest ? settled : highest;
            end
            return lowest != highest || FIRST_BOUNDARY + frame * PERIOD + BUSY_MARGIN > bin_unknown_from;
        end
    endfunction

    // Every swap is taken to start a pass, the discarded frame 0's included, because the schedule does
    // not say whether that pass runs. The clear of a new bin for frame F comes after the pass of frame
    // F - 1, which still uses the old coefficients, and before the end of the pass of frame F.
    function automatic reg memories_busy(input integer first, input integer last);
        integer swap;
        integer frame;
        integer latest;
        begin
            if (first <= CLEAR_END + BUSY_MARGIN)
                return 1'b1;

            latest = (last - FIRST_SWAP - PASS_START + BUSY_MARGIN) / PERIOD + 1;
            for (frame = latest < 3 ? 1 : latest - 2; frame <= latest; frame = frame + 1)
                if (last >= FIRST_SWAP + (frame - 1) * PERIOD + PASS_START - BUSY_MARGIN
                    && first <= FIRST_SWAP + frame * PERIOD + PASS_END + BUSY_MARGIN && bin_changes(frame))
                    return 1'b1;

            if (last < FIRST_SWAP + PASS_START - BUSY_MARGIN)
                return 1'b0;
            swap = (last - FIRST_SWAP - PASS_START + BUSY_MARGIN) / PERIOD;
            return first <= FIRST_SWAP + swap * PERIOD + PASS_END + BUSY_MARGIN;
        end
    endfunction

    function automatic string ordinal(input integer number);
        if (number % 100 >= 11 && number % 100 <= 13)
            return $sformatf("%0dth", number);
        case (number % 10)
            1: return $sformatf("%0dst", number);
            2: return $sformatf("%0dnd", number);
            3: return $sformatf("%0drd", number);
            default: return $sformatf("%0dth", number);
        endcase
    endfunction

    // A request is accepted once the port has seen both resets released. A COEF_RE read and a COEF_IM
    // write with the staging flag set go through the corrector's access states, two edges more, and wait
    // while a pass or a clear owns the memories.
    task automatic expect_latency(input reg write, input reg [7:0] addr, input integer staged);
        integer accepted;
        integer first;
        integer earliest;
        integer latest;
        integer index;
        reg coefficient;
        reg ordinary;
        reg waits;
        reg close;
        string expected;
        begin
            accepted = request_edge;
            if (cfg_release_edge + CFG_RELEASE_EDGES > accepted)
                accepted = cfg_release_edge + CFG_RELEASE_EDGES;
            if (samp_release_edge + SAMP_RELEASE_EDGES > accepted)
                accepted = samp_release_edge + SAMP_RELEASE_EDGES;
            if (accepted > ack_edge)
                accepted = ack_edge;

            // Held over a reset of the clk_samp domain, the access finds the staging flag cleared
            if (samp_fall_edge >= req_edge && ack_edge - samp_fall_edge > SAMP_SETTLE_EDGES)
                staged = STAGE_CLEAR;
            coefficient = write ? addr == ADDR_COEF_IM && staged != STAGE_CLEAR : addr == ADDR_COEF_RE;
            ordinary = write ? addr != ADDR_COEF_IM || staged != STAGE_SET : addr != ADDR_COEF_RE;
            earliest = accepted + (ordinary ? ACK_EDGES : write ? write_ack_edges : COEF_ACK_EDGES);
            latest = accepted + (coefficient ? COEF_ACK_EDGES : ACK_EDGES) + 1;

            // The span runs from one clk_samp edge before the accepting edge to past the latest free
            // acknowledge. An access that meets a reset of the clk_samp domain may meet its clear too.
            first = samp_edge_at[accepted % EDGE_HISTORY] - 1;
            waits = first <= carried_until
                    || (coefficient && (samp_fall_edge >= req_edge || memories_busy(first, first + span_cycles)));
            if (waits)
                latest = accepted + COEF_ACK_EDGES + 1 + wait_edges;

            // Without a pair of close edges no synchronizer can resolve late or early
            close = 1'b0;
            for (index = accepted - 1; index <= ack_edge && index <= accepted + COEF_ACK_EDGES + 1;
                 index = index + 1)
                close = close | edge_close[index % EDGE_HISTORY];
            if (coefficient && !ordinary && !waits && !close) begin
                earliest = accepted + COEF_ACK_EDGES;
                latest = earliest;
            end

            if (coefficient) begin
                if (waits) begin
                    coef_bound = coef_bound + 1;
                end else if (ordinary) begin
                    coef_either = coef_either + 1;
                end else begin
                    coef_exact = coef_exact + 1;
                    if (!close)
                        coef_alone = coef_alone + 1;
                    if (ack_edge - accepted < EDGE_TALLY) begin
                        if (write)
                            write_edges[ack_edge - accepted] = write_edges[ack_edge - accepted] + 1;
                        else
                            read_edges[ack_edge - accepted] = read_edges[ack_edge - accepted] + 1;
                    end
                end
            end

            if (ack_edge < earliest || ack_edge > latest) begin
                expected = ordinal(earliest - accepted);
                if (latest > earliest)
                    expected = $sformatf("%0s %0s %0s", expected, latest == earliest + 1 ? "or" : "to",
                                         ordinal(latest - accepted));
                report($sformatf("cfg_ack for a %0s of %02h on the %0s clk_cfg edge after the accepting edge %0d, expected the %0s (request seen on %0d)",
                                 write ? "write" : "read", addr, ordinal(ack_edge - accepted), accepted, expected,
                                 request_edge));
            end
        end
    endtask

    // An access that a reset cuts, or that is acknowledged just as rst_samp_n falls, may or may not
    // have taken effect, so the staging flag and the bin may be either value after it.
    task automatic note_access(input reg write, input reg [7:0] addr, input reg [31:0] data, input reg aborted,
                               input integer staged, input integer request_index);
        reg uncertain;
        reg across_reset;
        begin
            across_reset = samp_fall_edge >= req_edge;
            uncertain = aborted || (across_reset && ack_edge - samp_fall_edge <= SAMP_SETTLE_EDGES);
            if (write && addr == ADDR_COEF_RE)
                staging = uncertain && staging != STAGE_SET ? STAGE_EITHER : STAGE_SET;
            if (write && addr == ADDR_COEF_ADDR)
                staging = uncertain && staging != STAGE_CLEAR ? STAGE_EITHER : STAGE_CLEAR;
            if (write && addr == ADDR_NCO) begin
                if (uncertain || nco_writes == NCO_HISTORY) begin
                    if (bin_unknown_from > (across_reset ? 0 : request_index))
                        bin_unknown_from = across_reset ? 0 : request_index;
                end else begin
                    nco_bin[nco_writes] = data[23:13];
                    nco_requested[nco_writes] = across_reset ? -1 : request_index;
                    nco_acknowledged[nco_writes] = edge_index;
                    nco_writes = nco_writes + 1;
                end
            end

            // The clk_samp side carries on with a cut coefficient access, and the next request waits for it
            if (aborted && (write ? addr == ADDR_COEF_IM && staged != STAGE_CLEAR : addr == ADDR_COEF_RE))
                carried_until = edge_index + (memories_busy(request_index - 1, edge_index + span_cycles) ?
                                              LONGEST_WAIT : span_cycles);
        end
    endtask

    // A run with coefficient accesses must hold some of them to the exact figure
    task automatic coefficient_summary;
        begin
            $display("%0s: %0d coefficient accesses held to the exact latency, %0d of them to the %0s clk_cfg edge alone (COEF_RE reads %0d and %0d on the 7th and 8th edge, staged COEF_IM writes %0d, %0d and %0d on the 6th, 7th and 8th), %0d to the longest wait of %0d edges, %0d with the staging flag unknown",
                     test_name, coef_exact, coef_alone, ordinal(COEF_ACK_EDGES), read_edges[7], read_edges[8],
                     write_edges[6], write_edges[7], write_edges[8], coef_bound, COEF_ACK_EDGES + 1 + wait_edges,
                     coef_either);
            if (coef_exact == 0 && coef_bound + coef_either > 0)
                report("no coefficient access was held to the exact latency");
        end
    endtask

    task automatic access(input reg write, input reg [7:0] addr, input reg [31:0] data,
                          output reg [31:0] rdata, output reg aborted);
        integer waited;
        integer staged;
        integer request_index;
        reg done;
        begin
            rdata = 32'd0;
            aborted = 1'b0;
            done = 1'b0;
            waited = 0;
            @(negedge clk_cfg);
            cfg_req = 1'b1;
            cfg_write = write;
            cfg_addr = addr;
            cfg_wdata = data;
            req_sample = sample_now();
            req_edge = cfg_edges;
            request_index = edge_index;
            staged = staging;
            if (!group_open) begin
                group_first_req = req_sample;
                group_open = 1'b1;
            end
            -> request_raised;
            while (!done && !aborted && !finished) begin
                @(negedge clk_cfg);
                if (!rst_cfg_n) begin
                    cfg_req = 1'b0;
                    aborted = 1'b1;
                end else if (cfg_ack === 1'b1) begin
                    rdata = cfg_rdata;
                    ack_sample = sample_now();
                    ack_edge = cfg_edges;
                    cfg_req = 1'b0;
                    done = 1'b1;
                    expect_latency(write, addr, staged);
                end else begin
                    waited = waited + 1;
                    if (waited > ACK_LIMIT) begin
                        report($sformatf("no cfg_ack %0d clk_cfg cycles after a %0s of address %02h",
                                         ACK_LIMIT, write ? "write" : "read", addr));
                        finish_run;
                    end
                end
            end
            note_access(write, addr, data, aborted, staged, request_index);
            waited = 0;
            while (done && cfg_ack !== 1'b0 && rst_cfg_n && !finished) begin
                @(negedge clk_cfg);
                waited = waited + 1;
                if (waited > ACK_LIMIT) begin
                    report("cfg_ack stays high after the request fell");
                    finish_run;
                end
            end
        end
    endtask

    task automatic write_register(input reg [7:0] addr, input reg [31:0] data);
        reg [31:0] unused;
        reg aborted;
        begin
            access(1'b1, addr, data, unused, aborted);
        end
    endtask

    task automatic read_register(input reg [7:0] addr, output reg [31:0] data);
        reg aborted;
        begin
            access(1'b0, addr, 32'd0, data, aborted);
        end
    endtask

    task automatic expect_value(input string what, input reg [31:0] got, input reg [31:0] mask,
                                input reg [31:0] first_word, input reg [31:0] second_word, input integer mode);
        reg first_fits;
        reg second_fits;
        begin
            first_fits = (got & mask) === (first_word & mask);
            second_fits = (got & mask) === (second_word & mask);
            if (mode == MODE_ORDER) begin
                first_fits = first_fits && first_alive;
                second_fits = second_fits && second_alive;
            end else if (mode == MODE_EXACT) begin
                second_fits = 1'b0;
            end
            if (!first_fits && !second_fits) begin
                if (mode == MODE_EXACT)
                    report($sformatf("%0s: expected %08h, got %08h (mask %08h)", what, first_word & mask, got & mask, mask));
                else
                    report($sformatf("%0s: expected %08h or %08h, got %08h (mask %08h)", what, first_word & mask,
                                     second_word & mask, got & mask, mask));
            end else if (mode == MODE_ORDER) begin
                first_alive = first_fits;
                second_alive = second_fits;
            end
        end
    endtask

    // Both halves must come from one legal value of the coefficient, never from two
    task automatic expect_pair(input integer k, input reg [31:0] got_re, input reg [31:0] got_im,
                               input reg [31:0] first_re, input reg [31:0] first_im, input reg [31:0] second_re,
                               input reg [31:0] second_im, input integer mode);
        reg first_fits;
        reg second_fits;
        begin
            first_fits = got_re === first_re && got_im === first_im;
            second_fits = got_re === second_re && got_im === second_im;
            if (mode == MODE_ORDER) begin
                first_fits = first_fits && first_alive;
                second_fits = second_fits && second_alive;
            end else if (mode == MODE_EXACT) begin
                second_fits = 1'b0;
            end
            if (!first_fits && !second_fits) begin
                if (mode == MODE_EXACT)
                    report($sformatf("w[%0d] read %08h %08h, expected %08h %08h", k, got_re, got_im, first_re, first_im));
                else
                    report($sformatf("w[%0d] read %08h %08h, expected %08h %08h or %08h %08h", k, got_re, got_im,
                                     first_re, first_im, second_re, second_im));
            end else if (mode == MODE_ORDER) begin
                first_alive = first_fits;
                second_alive = second_fits;
            end
        end
    endtask

    // RESETS
    task automatic start_stream(input integer id);
        begin
            stream_id = id;
            adc_base = stream_adc_base[id];
            adc_length = stream_adc_length[id];
            out_base = stream_out_base[id];
            out_length = stream_out_length[id];
            second_base = stream_second_base[id] == NO_STREAM ? -1 : stream_second_base[id];
            out_index = 0;
            first_alive = 1'b1;
            second_alive = second_base >= 0;
            running = 1'b0;
            checking = 1'b1;
        end
    endtask

    task automatic release_samp(input integer id);
        begin
            @(negedge clk_samp);
            start_stream(id);
            rst_samp_n = 1'b1;
            group_open = 1'b0;
        end
    endtask

    task automatic release_cfg;
        begin
            // Released off every clk_samp edge and early in the cycle, so the next request falls in the first cycle
            @(posedge clk_cfg);
            #(cfg_period * 0.3);
            rst_cfg_n = 1'b1;
        end
    endtask

    task automatic assert_samp;
        begin
            @(negedge clk_samp);
            rst_samp_n = 1'b0;
        end
    endtask

    integer fall_edge = 0;

    task automatic pulse_samp(input real offset, input integer low_cycles);
        begin
            @(request_raised);
            #(offset);
            @(negedge clk_samp);
            rst_samp_n = 1'b0;
            fall_edge = cfg_edges;
            repeat (low_cycles) @(posedge clk_cfg);
            release_samp(stream_id);
        end
    endtask

    task automatic pulse_cfg(input real offset, input integer low_cycles);
        begin
            @(request_raised);
            #(offset);
            @(negedge clk_samp);
            rst_cfg_n = 1'b0;
            repeat (low_cycles) @(posedge clk_cfg);
            release_cfg;
        end
    endtask

    // RESET SWEEPS
    integer outcome_before = 0;
    integer outcome_either = 0;
    integer outcome_after = 0;

    task automatic samp_sweep(input reg write, input reg [7:0] addr, input reg [31:0] base, input integer count,
                              input reg [31:0] reset_value, input integer low_cycles, input reg [31:0] mask);
        integer i;
        integer latency;
        integer acked;
        real offset;
        reg [31:0] data;
        reg [31:0] value;
        reg [31:0] readback;
        reg aborted;
        begin
            read_register(ADDR_ID, value);
            latency = ack_edge - req_edge;
            outcome_before = 0;
            outcome_either = 0;
            outcome_after = 0;
            for (i = 0; i < count && !finished; i = i + 1) begin
                data = (base + i) & mask;
                if (!write)
                    write_register(addr, data);
                offset = (i * (latency + 3) * cfg_period) / count;
                fork
                    access(write, addr, data, value, aborted);
                    pulse_samp(offset, low_cycles);
                join
                acked = ack_edge - fall_edge;
                if (write)
                    read_register(addr, readback);
                else
                    readback = value;
                if (acked <= 0) begin
                    outcome_before = outcome_before + 1;
                    expect_value($sformatf("%0s of %02h acknowledged before the reset", write ? "write" : "read", addr),
                                 readback, mask, write ? reset_value : data, 32'd0, MODE_EXACT);
                end else if (acked <= 4) begin
                    outcome_either = outcome_either + 1;
                    expect_value($sformatf("%0s of %02h acknowledged as the reset arrived", write ? "write" : "read", addr),
                                 readback, mask, reset_value, data, MODE_EITHER);
                end else begin
                    outcome_after = outcome_after + 1;
                    expect_value($sformatf("%0s of %02h held over the reset", write ? "write" : "read", addr),
                                 readback, mask, write ? data : reset_value, 32'd0, MODE_EXACT);
                end
                read_register(ADDR_STATUS, value);
                expect_value("RESET_SEEN after the reset", value, RESET_SEEN, RESET_SEEN, 32'd0, MODE_EXACT);
                write_register(ADDR_STATUS, RESET_SEEN);
            end
            $display("%0s sweep of %02h over %0d clk_cfg cycles: %0d before the reset, %0d as it arrived, %0d held over it",
                     write ? "write" : "read", addr, latency + 3, outcome_before, outcome_either, outcome_after);
            if (outcome_before == 0 || outcome_after == 0)
                report("the reset sweep did not span the access");
        end
    endtask

    task automatic cfg_sweep(input reg write, input reg [7:0] addr, input reg [31:0] base, input integer count,
                             input reg [31:0] step, input reg [31:0] read_value, input integer low_cycles);
        integer i;
        integer latency;
        integer repeated;
        real offset;
        reg [31:0] data;
        reg [31:0] value;
        reg aborted;
        begin
            read_register(ADDR_ID, value);
            latency = ack_edge - req_edge;
            repeated = 0;
            for (i = 0; i < count && !finished; i = i + 1) begin
                data = base + step * i;
                offset = (count > 1 ? (i * (latency + 2) * cfg_period) / (count - 1) : latency * cfg_period / 2.0);
                fork
                    access(write, addr, data, value, aborted);
                    pulse_cfg(offset, low_cycles);
                join
                if (aborted) begin
                    repeated = repeated + 1;
                    access(write, addr, data, value, aborted);
                end
                if (write)
                    read_register(addr, value);
                expect_value($sformatf("%0s of %02h across a register port reset", write ? "write" : "read", addr),
                             value, 32'hFFFFFFFF, write ? data : read_value, 32'd0, MODE_EXACT);
            end
            $display("%0s sweep of %02h: %0d of %0d accesses cut by the reset and repeated",
                     write ? "write" : "read", addr, repeated, count);
        end
    endtask

    // OPERATIONS
    integer next_operation = 0;
    integer code;
    reg [31:0] argument [1:7];
    reg [31:0] value;
    reg [31:0] value_im;
    integer frame_low;
    integer frame_high;
    integer polls;
    integer tally;
    reg [31:0] seen;

    task automatic fetch;
        integer j;
        begin
            code = operation_words[OPERATION_WIDTH * next_operation];
            for (j = 1; j < OPERATION_WIDTH; j = j + 1)
                argument[j] = operation_words[OPERATION_WIDTH * next_operation + j];
            next_operation = next_operation + 1;
        end
    endtask

    initial begin
        if (!$value$plusargs("period_ns=%f", samp_period))
            samp_period = 12.5;
        if (!$value$plusargs("test=%s", test_name))
            test_name = "workload";
        $display("%0s: gated clocks are checked only when gated_clock_tb runs this testbench, on the RTL", test_name);
        // Slightly off twice the sample period, so the port clock walks across every sample phase
        cfg_period = 2.008 * samp_period;
        // One cycle more for the rounding and one for the phase of the two clocks
        span_cycles = $rtoi((COEF_ACK_EDGES + 2) * cfg_period / samp_period) + 2;
        wait_edges = $rtoi(LONGEST_WAIT * samp_period / cfg_period) + 2;
        // A staged write takes three clk_samp cycles more than an ordinary access and a read four. Six
        // clk_samp cycles are shorter than three clk_cfg cycles here, so the write may come an edge early.
        if (6.0 * samp_period < 3.0 * cfg_period)
            write_ack_edges = COEF_ACK_EDGES - 1;
        for (tally = 0; tally < EDGE_TALLY; tally = tally + 1) begin
            read_edges[tally] = 0;
            write_edges[tally] = 0;
        end
        fork
            forever #(samp_period / 2.0) clk_samp = ~clk_samp;
            begin
                #(samp_period / 4.0);
                forever #(cfg_period / 2.0) clk_cfg = ~clk_cfg;
            end
        join_none

        $readmemh($sformatf("tests/cases/%0s_adc.hex", test_name), adc_words);
        $readmemh($sformatf("tests/cases/%0s_out.hex", test_name), expected_words);
        $readmemh($sformatf("tests/cases/%0s_ops.hex", test_name), operation_words);
        fetch;
        if (code != OP_WATCHDOG || argument[2] !== WATCHDOG_MAGIC) begin
            report($sformatf("no vectors for test %0s in tests/cases", test_name));
            finish_run;
        end
        watchdog_cycles = argument[1];

        while (!finished) begin
            fetch;
            case (code)
                OP_END: begin
                    finish_run;
                end
                OP_STREAM: begin
                    stream_adc_base[argument[1]] = argument[2];
                    stream_adc_length[argument[1]] = argument[3];
                    stream_out_base[argument[1]] = argument[4];
                    stream_out_length[argument[1]] = argument[5];
                    stream_second_base[argument[1]] = argument[6];
                end
                OP_RELEASE_CFG: begin
                    release_cfg;
                end
                OP_RELEASE_SAMP: begin
                    release_samp(argument[1]);
                end
                OP_ASSERT_CFG: begin
                    @(negedge clk_samp);
                    rst_cfg_n = 1'b0;
                end
                OP_ASSERT_SAMP: begin
                    if (out_index < argument[1])
                        report($sformatf("only %0d outputs before the reset, expected at least %0d", out_index, argument[1]));
                    assert_samp;
                end
                OP_AT_SAMPLE: begin
                    while (sample_now() < $signed(argument[1]) && !finished)
                        @(negedge clk_cfg);
                    group_open = 1'b0;
                end
                OP_IDLE: begin
                    repeat (argument[1]) @(negedge clk_cfg);
                end
                OP_WRITE: begin
                    write_register(argument[1][7:0], argument[2]);
                end
                OP_READ: begin
                    read_register(argument[1][7:0], value);
                    expect_value($sformatf("read of %02h at sample %0d", argument[1][7:0], ack_sample), value, argument[2],
                                 argument[3], argument[4], argument[5]);
                end
                OP_WINDOW: begin
                    if (group_first_req < $signed(argument[1]) || ack_sample > $signed(argument[2]))
                        report($sformatf("accesses from sample %0d to %0d, outside the planned %0d to %0d",
                                         group_first_req, ack_sample, $signed(argument[1]), $signed(argument[2])));
                    group_open = 1'b0;
                end
                OP_POLL: begin
                    polls = 0;
                    seen = 32'd0;
                    value = ~argument[3];
                    while ((value & argument[2]) != argument[3] && !finished) begin
                        read_register(argument[1][7:0], value);
                        seen = seen | value;
                        polls = polls + 1;
                        if ((value & argument[2]) != argument[3] && ack_sample > $signed(argument[4])) begin
                            report($sformatf("register %02h still %08h at sample %0d", argument[1][7:0], value, ack_sample));
                            value = argument[3];
                        end
                    end
                    if (ack_sample < $signed(argument[5]))
                        report($sformatf("register %02h reached %08h at sample %0d, before sample %0d",
                                         argument[1][7:0], argument[3], ack_sample, $signed(argument[5])));
                    if ((seen & argument[6]) != argument[6])
                        report($sformatf("bits %08h of register %02h never read 1 in %0d polls", argument[6], argument[1][7:0], polls));
                end
                OP_READ_FRAME: begin
                    read_register(ADDR_FRAME, value);
                    frame_low = (req_sample - 3) < 0 ? 0 : (req_sample - 3) / 1536;
                    frame_high = (ack_sample + 3) < 0 ? 0 : (ack_sample + 3) / 1536;
                    if (value < frame_low || value > frame_high)
                        report($sformatf("FRAME read %0d between samples %0d and %0d", value, req_sample, ack_sample));
                end
                OP_READ_COEF: begin
                    write_register(ADDR_COEF_ADDR, argument[1]);
                    read_register(ADDR_COEF_RE, value);
                    read_register(ADDR_COEF_IM, value_im);
                    expect_pair(argument[1], value, value_im, argument[2], argument[3], argument[4], argument[5], argument[6]);
                end
                OP_SAMP_SWEEP: begin
                    samp_sweep(argument[1][0], argument[2][7:0], argument[3], argument[4], argument[5], argument[6], argument[7]);
                end
                OP_CFG_SWEEP: begin
                    cfg_sweep(argument[1][0], argument[2][7:0], argument[3], argument[4], argument[5], argument[6], argument[7]);
                end
                OP_WAIT_OUTPUTS: begin
                    while (out_index < out_length && !finished)
                        @(negedge clk_cfg);
                    if (!first_alive && !second_alive)
                        report("no legal order of the coefficient accesses explains the outputs");
                    else if (second_base >= 0)
                        $display("stream %0d follows the %0s legal order of its coefficient accesses", stream_id,
                                 first_alive && second_alive ? "first and the second" : first_alive ? "first" : "second");
                end
                OP_FIGURE: begin
                    if (out_length > 1)
                        $display("FIGURE frame_cycles %0d",
                                 ((last_strobe_cycle - first_strobe_cycle) * 192 + (out_length - 1) / 2) / (out_length - 1));
                end
                default: begin
                    report($sformatf("unknown operation %0d at step %0d", code, next_operation - 1));
                    finish_run;
                end
            endcase
        end
    end

endmodule
