// Runs the top-level testbench and fails it when a gated clock rises while its unit is idle.
module gated_clock_tb;

    pelite_ddc_tb bench ();

    // SCHEDULE
    localparam PERIOD = 1536;
    localparam FIRST_SWAP = 1557;            // edge E + 1557, then one swap every period
    localparam FIRST_BOUNDARY = 2;           // edge E + 2 takes sample 0
    localparam RELEASE_EDGES = 2;            // the internal reset ends two edges after the pin
    localparam RESET_SETTLE = 12;            // the internal reset follows the pin within four clk_cfg cycles
    localparam CLEAR_CYCLES = 256;
    localparam LATE = 6;                     // cycles a gate may stay open for its pipeline to drain

    // Cycles after each swap
    localparam FORWARD_END = 1134;
    localparam INVERSE_END = 1032;
    localparam READOUT_START = 1034;
    localparam READOUT_END = 1225;
    localparam PASS_START = 1135;
    localparam PASS_END = 1410;

    localparam DECIMATED_SPACING = 8;
    localparam PAIR_SPACING = 16;

    // An access that a port reset cuts may still wait for a pass and a clear, about 530 cycles
    localparam ABORT_WAIT = 700;

    // GATES
    localparam GATES = 24;
    localparam CFG_GATE = 15;

    localparam RULE_WINDOW = 0;              // only inside a window of each period
    localparam RULE_SPACING = 1;             // at most one edge in so many cycles
    localparam RULE_WINDOW_SPACING = 2;      // a window, and spaced edges outside it
    localparam RULE_ACCESS = 3;              // only while an access of a kind is in flight
    localparam RULE_BOUNDARY = 4;            // only at frame boundaries and in reset
    localparam RULE_COEFFICIENTS = 5;        // pass, clears and coefficient accesses

    localparam KIND_ANY = 0;
    localparam KIND_NCO_WRITE = 1;
    localparam KIND_COEF_RE_WRITE = 2;
    localparam KIND_COEF_RE_READ = 3;
    localparam KIND_COEF_IM_WRITE = 4;
    localparam KINDS = 5;

    localparam [7:0] ADDR_NCO = 8'h02;
    localparam [7:0] ADDR_COEF_RE = 8'h09;
    localparam [7:0] ADDR_COEF_IM = 8'h0A;

    wire [GATES-1:0] gated_clock;

    assign gated_clock[0] = bench.dut.u_fft_fwd.u_arithmetic_gate.gated_clk;
    assign gated_clock[1] = bench.dut.u_fft_fwd.u_operand_gate.gated_clk;
    assign gated_clock[2] = bench.dut.u_fft_fwd.u_write_gate.gated_clk;
    assign gated_clock[3] = bench.dut.u_fft_fwd.u_hold_gate.gated_clk;
    assign gated_clock[4] = bench.dut.u_fft_inv.u_arithmetic_gate.gated_clk;
    assign gated_clock[5] = bench.dut.u_fft_inv.u_operand_gate.gated_clk;
    assign gated_clock[6] = bench.dut.u_fft_inv.u_write_gate.gated_clk;
    assign gated_clock[7] = bench.dut.u_fft_inv.u_hold_gate.gated_clk;
    assign gated_clock[8] = bench.dut.u_corrector.u_gate_pass.gated_clk;
    assign gated_clock[9] = bench.dut.u_corrector.u_gate_port.gated_clk;
    assign gated_clock[10] = bench.dut.u_corrector.u_gate_readback.gated_clk;
    assign gated_clock[11] = bench.dut.u_reorder.u_capture_gate.gated_clk;
    assign gated_clock[12] = bench.dut.u_reorder.u_pin_gate.gated_clk;
    assign gated_clock[13] = bench.dut.u_reorder.u_out_gate.gated_clk;
    assign gated_clock[14] = bench.dut.u_decimator.u_output_gate.gated_clk;
    assign gated_clock[15] = bench.dut.u_reg_port.u_port_gate.gated_clk;
    assign gated_clock[16] = bench.dut.u_reg_port.u_access_gate.gated_clk;
    assign gated_clock[17] = bench.dut.u_reg_port.u_nco_gate.gated_clk;
    assign gated_clock[18] = bench.dut.u_reg_port.u_staging_gate.gated_clk;
    assign gated_clock[19] = bench.dut.u_reg_port.u_latch_gate.gated_clk;
    assign gated_clock[20] = bench.dut.u_sequencer.u_active_gate.gated_clk;
    assign gated_clock[21] = bench.dut.u_sequencer.u_even_gate.gated_clk;
    assign gated_clock[22] = bench.dut.u_sequencer.u_odd_gate.gated_clk;
    assign gated_clock[23] = bench.dut.u_sequencer.u_context_gate.gated_clk;

    function automatic string gate_name(input integer gate);
        case (gate)
            0: return "u_fft_fwd.u_arithmetic_gate";
            1: return "u_fft_fwd.u_operand_gate";
            2: return "u_fft_fwd.u_write_gate";
            3: return "u_fft_fwd.u_hold_gate";
            4: return "u_fft_inv.u_arithmetic_gate";
            5: return "u_fft_inv.u_operand_gate";
            6: return "u_fft_inv.u_write_gate";
            7: return "u_fft_inv.u_hold_gate";
            8: return "u_corrector.u_gate_pass";
            9: return "u_corrector.u_gate_port";
            10: return "u_corrector.u_gate_readback";
            11: return "u_reorder.u_capture_gate";
            12: return "u_reorder.u_pin_gate";
            13: return "u_reorder.u_out_gate";
            14: return "u_decimator.u_output_gate";
            15: return "u_reg_port.u_port_gate";
            16: return "u_reg_port.u_access_gate";
            17: return "u_reg_port.u_nco_gate";
            18: return "u_reg_port.u_staging_gate";
            19: return "u_reg_port.u_latch_gate";
            20: return "u_sequencer.u_active_gate";
            21: return "u_sequencer.u_even_gate";
            22: return "u_sequencer.u_odd_gate";
            default: return "u_sequencer.u_context_gate";
        endcase
    endfunction

    function automatic string unit_name(input integer gate);
        case (gate)
            0: return "forward butterflies";
            1: return "forward read data";
            2: return "forward write stage";
            3: return "decimator pair holding register";
            4: return "inverse butterflies";
            5: return "inverse read data";
            6: return "inverse write stage";
            7: return "corrector write holding register";
            8: return "corrector pass";
            9: return "coefficient memory port";
            10: return "coefficient read data";
            11: return "readout into the reorder buffer";
            12, 13: return "output stage";
            14: return "decimator output";
            15: return "register port, clk_cfg side";
            16: return "register port, clk_samp side";
            17: return "NCO register";
            18: return "coefficient staging register";
            19: return "coefficient read latch";
            20: return "configuration in effect";
            21, 22: return "decimated sample pairing";
            default: return "frame context";
        endcase
    endfunction

    function automatic integer gate_rule(input integer gate);
        case (gate)
            2: return RULE_WINDOW_SPACING;
            3, 12, 13, 14, 21, 22: return RULE_SPACING;
            9: return RULE_COEFFICIENTS;
            10, 15, 16, 17, 18, 19: return RULE_ACCESS;
            20: return RULE_BOUNDARY;
            default: return RULE_WINDOW;
        endcase
    endfunction

    function automatic integer window_start(input integer gate);
        case (gate)
            7, 8: return PASS_START;
            11: return READOUT_START;
            default: return 0;
        endcase
    endfunction

    function automatic integer window_end(input integer gate);
        case (gate)
            0, 2: return FORWARD_END;
            4: return INVERSE_END;
            5, 11: return READOUT_END;
            1, 6, 7, 8, 9: return PASS_END;
            default: return 0;
        endcase
    endfunction

    function automatic integer spacing(input integer gate);
        case (gate)
            12, 13, 14: return DECIMATED_SPACING;
            default: return PAIR_SPACING;
        endcase
    endfunction

    function automatic integer access_kind(input integer gate);
        case (gate)
            17: return KIND_NCO_WRITE;
            18: return KIND_COEF_RE_WRITE;
            10, 19: return KIND_COEF_RE_READ;
            default: return KIND_ANY;
        endcase
    endfunction

    function automatic string allowance(input integer gate);
        case (gate_rule(gate))
            RULE_WINDOW:
                return $sformatf("may load in cycles %0d to %0d after a swap", window_start(gate), window_end(gate) + LATE);
            RULE_WINDOW_SPACING:
                return $sformatf("may load in cycles %0d to %0d after a swap, else once in %0d cycles", window_start(gate),
                                 window_end(gate) + LATE, spacing(gate));
            RULE_SPACING:
                return $sformatf("may load once in %0d cycles", spacing(gate));
            RULE_ACCESS:
                case (access_kind(gate))
                    KIND_NCO_WRITE: return "may load only in an NCO write";
                    KIND_COEF_RE_WRITE: return "may load only in a COEF_RE write";
                    KIND_COEF_RE_READ: return "may load only in a COEF_RE read";
                    default: return "may load only in a register access";
                endcase
            RULE_BOUNDARY:
                return "may load only at a frame boundary and in reset";
            default:
                return "may load only in a pass, a clear or a coefficient access";
        endcase
    endfunction

    // REGISTER ACCESSES
    reg request_last = 1'b0;
    reg [KINDS-1:0] request_kinds = {KINDS{1'b0}};
    reg [KINDS-1:0] in_flight = {KINDS{1'b0}};
    reg [KINDS-1:0] open_last = {KINDS{1'b0}};
    integer abort_until [0:KINDS-1];
    integer clear_until = -1;
    integer kind;

    initial
        for (kind = 0; kind < KINDS; kind = kind + 1)
            abort_until[kind] = -1;

    function automatic reg [KINDS-1:0] kinds_of(input reg write, input reg [7:0] addr);
        reg [KINDS-1:0] kinds;
        begin
            kinds = {KINDS{1'b0}};
            kinds[KIND_ANY] = 1'b1;
            kinds[KIND_NCO_WRITE] = write && addr == ADDR_NCO;
            kinds[KIND_COEF_RE_WRITE] = write && addr == ADDR_COEF_RE;
            kinds[KIND_COEF_RE_READ] = !write && addr == ADDR_COEF_RE;
            kinds[KIND_COEF_IM_WRITE] = write && addr == ADDR_COEF_IM;
            return kinds;
        end
    endfunction

    // A change of bin clears the coefficients before the pass of the frame that takes it. A write close to a
    // boundary may reach the next frame, so the window runs to the end of the pass one frame later.
    function automatic integer clear_limit(input integer edge_now);
        integer frame;
        begin
            frame = (edge_now < FIRST_BOUNDARY ? 0 : (edge_now - FIRST_BOUNDARY) / PERIOD + 1) + 1;
            return FIRST_SWAP + PERIOD * frame + PASS_END + LATE;
        end
    endfunction

    task automatic track_accesses;
        reg [KINDS-1:0] open_now;
        begin
            if (bench.cfg_req && !request_last) begin
                request_kinds = kinds_of(bench.cfg_write, bench.cfg_addr);
                if (request_kinds[KIND_NCO_WRITE])
                    clear_until = clear_limit(bench.edge_index);
            end
            request_last = bench.cfg_req;
            open_now = bench.cfg_req || bench.cfg_ack === 1'b1 ? request_kinds : {KINDS{1'b0}};
            for (kind = 0; kind < KINDS; kind = kind + 1) begin
                if (!bench.rst_cfg_n && (open_now[kind] || open_last[kind]))
                    abort_until[kind] = bench.samp_cycle + ABORT_WAIT;
                in_flight[kind] = open_now[kind] || abort_until[kind] >= bench.samp_cycle;
            end
            open_last = open_now;
            if (!bench.rst_samp_n)
                clear_until = -1;
        end
    endtask

    // IDLE RULES
    function automatic reg in_window(input integer edge_now, input integer first, input integer last);
        integer phase;
        begin
            if (edge_now < FIRST_SWAP)
                return 1'b0;
            phase = (edge_now - FIRST_SWAP) % PERIOD;
            return phase >= first && phase <= last + LATE;
        end
    endfunction

    function automatic reg coefficients_busy(input integer edge_now);
        begin
            if (edge_now <= RELEASE_EDGES + CLEAR_CYCLES + LATE)
                return 1'b1;
            if (edge_now <= clear_until)
                return 1'b1;
            if (in_flight[KIND_COEF_RE_READ] || in_flight[KIND_COEF_IM_WRITE])
                return 1'b1;
            return in_window(edge_now, PASS_START, PASS_END);
        end
    endfunction

    function automatic reg at_boundary(input integer edge_now);
        begin
            if (edge_now < RELEASE_EDGES)
                return 1'b1;
            return (edge_now - FIRST_BOUNDARY) % PERIOD <= LATE;
        end
    endfunction

    // CHECK
    reg [GATES-1:0] risen = {GATES{1'b0}};
    integer last_edge [0:GATES-1];
    integer violations [0:GATES-1];
    integer gate;

    genvar index;
    generate
        for (index = 0; index < GATES; index = index + 1) begin : monitor
            always @(posedge gated_clock[index])
                risen[index] = 1'b1;
        end
    endgenerate

    function automatic string moment(input integer edge_now);
        if (edge_now < 0)
            return $sformatf("clk_samp edge %0d after rst_samp_n fell", bench.samp_low_edges);
        if (edge_now < FIRST_SWAP)
            return $sformatf("clk_samp edge E + %0d, before the first swap", edge_now);
        return $sformatf("clk_samp edge E + %0d, cycle %0d after a swap", edge_now, (edge_now - FIRST_SWAP) % PERIOD);
    endfunction

    // Only the first edge of each gate is printed, and the others are counted as errors
    task automatic violation(input integer which, input string text);
        begin
            if (violations[which] == 0)
                bench.report($sformatf("gated clock of %0s (%0s) rose %0s", gate_name(which), unit_name(which), text));
            else
                bench.errors = bench.errors + 1;
            violations[which] = violations[which] + 1;
        end
    endtask

    function automatic reg allowed_in_reset(input integer which);
        return gate_rule(which) == RULE_BOUNDARY || gate_rule(which) == RULE_COEFFICIENTS;
    endfunction

    function automatic reg allowed(input integer which, input integer edge_now);
        case (gate_rule(which))
            RULE_WINDOW:
                return in_window(edge_now, window_start(which), window_end(which));
            RULE_SPACING:
                return bench.samp_cycle - last_edge[which] >= spacing(which);
            RULE_WINDOW_SPACING:
                return in_window(edge_now, window_start(which), window_end(which))
                       || bench.samp_cycle - last_edge[which] >= spacing(which);
            RULE_ACCESS:
                return in_flight[access_kind(which)];
            RULE_BOUNDARY:
                return at_boundary(edge_now);
            default:
                return coefficients_busy(edge_now);
        endcase
    endfunction

    initial begin
        for (gate = 0; gate < GATES; gate = gate + 1) begin
            last_edge[gate] = -PERIOD;
            violations[gate] = 0;
        end
        $display("gated clock check: %0d gates of the RTL", GATES);
    end

    // Edges are judged on the falling edge, once the testbench has counted the rising one
    always @(negedge bench.clk_samp) begin
        track_accesses;
        for (gate = 0; gate < GATES; gate = gate + 1) begin
            if (gate != CFG_GATE && risen[gate]) begin
                if (!bench.rst_samp_n) begin
                    if (bench.samp_low_edges > RESET_SETTLE && !allowed_in_reset(gate))
                        violation(gate, $sformatf("on %0s, while the clk_samp domain is in reset", moment(-1)));
                end else if (!allowed(gate, bench.edge_index)) begin
                    violation(gate, $sformatf("on %0s, but the unit %0s", moment(bench.edge_index), allowance(gate)));
                end
                // Spacing counts only the edges outside the window
                if (gate_rule(gate) != RULE_WINDOW_SPACING
                    || !in_window(bench.edge_index, window_start(gate), window_end(gate)))
                    last_edge[gate] = bench.samp_cycle;
                risen[gate] = 1'b0;
            end
        end
        if (!bench.rst_samp_n && bench.samp_low_edges == RESET_SETTLE)
            for (gate = 0; gate < GATES; gate = gate + 1)
                last_edge[gate] = -PERIOD;
    end

    // The register port's own gate runs on clk_cfg, and it may load while rst_cfg_n is low
    always @(negedge bench.clk_cfg) begin
        if (risen[CFG_GATE]) begin
            if (bench.rst_cfg_n && !bench.cfg_req && bench.cfg_ack !== 1'b1)
                violation(CFG_GATE, $sformatf("on clk_cfg edge %0d, but the unit %0s", bench.cfg_edges, allowance(CFG_GATE)));
            risen[CFG_GATE] = 1'b0;
        end
    end

endmodule
