// PUSCH combiner testbench

// The clock edges are computed at run time from +period_ns, so the delays are
// not static.
/* verilator lint_off ZERODLY */
module pusch_combiner_tb;

    // Case file limits
    localparam int LANE_LINES = 32768;
    localparam int EXPECT_LINES = 8192;
    localparam int CONTROL_WORDS = 256;
    localparam int EVENT_BASE = 32;
    localparam logic [63:0] MAGIC = 64'h5055_5343_4843_0001;

    // Script actions and triggers
    localparam int ACT_FE_RESET = 1;
    localparam int ACT_CORE_RESET = 2;
    localparam int ACT_SLEEP = 3;
    localparam int ACT_WAKE = 4;
    localparam int ACT_WAIT_ACK = 5;
    localparam int ACT_BIST = 6;
    localparam int ACT_EGRESS = 7;
    localparam int ACT_BOTH_RESET = 8;
    localparam int ACT_SLEEP_HELD = 17;
    localparam int ACT_STOP = 9;
    localparam int ACT_SETTLE = 10;
    localparam int ACT_PULSE_WIDTH = 11;
    localparam int ACT_PULSE = 12;
    localparam int ACT_GAPS = 14;
    localparam int ACT_BIST_START = 15;
    localparam int ACT_WAIT_DONE = 16;
    localparam int ACT_PHASE_WINDOW = 18;
    localparam int AT_DATA = 0;
    localparam int AFTER = 1;

    // Flag order actions
    localparam int ACT_EGRESS_STALL = 13;

    // Egress slave behaviours
    localparam int EG_READY = 0;
    localparam int EG_RANDOM = 1;
    localparam int EG_WAIT_VALID = 2;
    localparam int EG_HOLD = 3;

    localparam real FE_PERIOD_NS = 1.017;
    localparam real FE_OFFSET_NS = 0.3719;
    localparam logic [63:0] FNV_BASIS = 64'hCBF2_9CE4_8422_2325;
    localparam logic [63:0] FNV_PRIME = 64'h0000_0100_0000_01B3;
    localparam int STALL_LIMIT = 10000;

    // Source stops and timed reset pulses. A lane that never reaches its
    // stop is reported well before the stall watchdog ends the run, so the
    // rest of the script still runs.
    localparam logic [19:0] NO_STOP = 20'hF_FFFF;
    localparam int SETTLE_LIMIT = 4000;

    // Ready after a lone rst_fe_n, in clk_fe edges (integration notes,
    // Resets). The flush round outlasts a reset shorter than FLUSH_EDGES,
    // so tready then comes back as after one of FLUSH_EDGES.
    localparam int FLUSH_EDGES = 6;
    localparam int RELEASE_EDGES = 4;

    // A rst_core_n held this many clk_core cycles has its flush round clear
    // the front end while it is held, so tready must return with the pin.
    localparam int CLEARED_HOLD = 8;

    // Wait for the end of a BIST run that a reset voided
    localparam int VOIDED_BIST_LIMIT = 6000;

    // ------------------------------------------------------------------
    // DUT pins

    logic         clk_core;
    logic         clk_fe;
    logic         rst_core_n = 1'b0;
    logic         rst_fe_n = 1'b0;
    logic [63:0]  s_tdata [4];
    logic [3:0]   s_tvalid = '0;
    logic [3:0]   s_tready;
    logic [3:0]   s_tlast;
    logic [2:0]   s_tuser [4];
    logic [255:0] m_axis_tdata;
    logic [31:0]  m_axis_tkeep;
    logic         m_axis_tvalid;
    logic         m_axis_tready = 1'b0;
    logic         m_axis_tlast;
    logic [28:0]  m_axis_tuser;
    logic         pwr_sleep_req = 1'b0;
    logic         pwr_sleep_ack;
    logic         test_mode = 1'b0;
    logic         scan_en = 1'b0;
    logic [18:0]  scan_in = '0;
    logic [18:0]  scan_out;
    logic         bist_start = 1'b0;
    logic         bist_done;
    logic         bist_fail;

    pusch_combiner dut (
        .clk_core         (clk_core),
        .clk_fe           (clk_fe),
        .rst_core_n       (rst_core_n),
        .rst_fe_n         (rst_fe_n),
        .s_axis_l0_tdata  (s_tdata[0]),
        .s_axis_l0_tvalid (s_tvalid[0]),
        .s_axis_l0_tready (s_tready[0]),
        .s_axis_l0_tlast  (s_tlast[0]),
        .s_axis_l0_tuser  (s_tuser[0]),
        .s_axis_l1_tdata  (s_tdata[1]),
        .s_axis_l1_tvalid (s_tvalid[1]),
        .s_axis_l1_tready (s_tready[1]),
        .s_axis_l1_tlast  (s_tlast[1]),
        .s_axis_l1_tuser  (s_tuser[1]),
        .s_axis_l2_tdata  (s_tdata[2]),
        .s_axis_l2_tvalid (s_tvalid[2]),
        .s_axis_l2_tready (s_tready[2]),
        .s_axis_l2_tlast  (s_tlast[2]),
        .s_axis_l2_tuser  (s_tuser[2]),
        .s_axis_l3_tdata  (s_tdata[3]),
        .s_axis_l3_tvalid (s_tvalid[3]),
        .s_axis_l3_tready (s_tready[3]),
        .s_axis_l3_tlast  (s_tlast[3]),
        .s_axis_l3_tuser  (s_tuser[3]),
        .m_axis_tdata     (m_axis_tdata),
        .m_axis_tkeep     (m_axis_tkeep),
        .m_axis_tvalid    (m_axis_tvalid),
        .m_axis_tready    (m_axis_tready),
        .m_axis_tlast     (m_axis_tlast),
        .m_axis_tuser     (m_axis_tuser),
        .pwr_sleep_req    (pwr_sleep_req),
        .pwr_sleep_ack    (pwr_sleep_ack),
        .test_mode        (test_mode),
        .scan_en          (scan_en),
        .scan_in          (scan_in),
        .scan_out         (scan_out),
        .bist_start       (bist_start),
        .bist_done        (bist_done),
        .bist_fail        (bist_fail)
    );

    // ------------------------------------------------------------------
    // Case data

    string       test_name;
    string       case_dir;
    int unsigned seed;
    int          report_limit = 10;
    real         core_period_ns = 0.941;
    real         core_start_ns = 0.0;
    real         unit_ns = 1.0;

    logic [71:0]  lane_mem [4 * LANE_LINES];
    logic [305:0] expect_mem [EXPECT_LINES];
    logic [63:0]  control_mem [CONTROL_WORDS];

    int line_count [4];
    int expect_count = 0;
    int event_count = 0;
    longint max_cycles = 0;

    // ------------------------------------------------------------------
    // Run state

    int     errors = 0;
    int     mismatches = 0;
    bit     clocks_on = 1'b0;
    bit     stimulus_on = 1'b0;
    bit     finishing = 1'b0;
    longint core_cycle = 0;
    longint last_progress = 0;
    int     events_done = 0;
    bit     script_done = 1'b0;

    // sources
    int          next_line [4];
    int          lines_sent [4];
    int          data_sent [4];
    logic [63:0] last_data [4];
    logic [63:0] prng_state [4];
    logic [63:0] lane_hash [4];
    logic [31:0] drop_state [4];
    int          drop_level = 0;
    longint      ingress_beats = 0;
    real         last_ingress_ns = -1.0e9;
    real         data_time [4][LANE_LINES];

    // egress
    int          egress_mode = EG_READY;
    int          egress_prob = 0;
    logic [31:0] egress_rand;
    int          wait_count = 0;
    int          wait_target = 0;
    int          egress_count = 0;
    longint      egress_stalls = 0;
    longint      last_egress_cycle = 0;
    real         egress_time [EXPECT_LINES];
    longint      egress_stall_mark [EXPECT_LINES];
    bit          hold_pending = 1'b0;
    logic [285:0] hold_beat = '0;

    // egress stall armed on a count of beats
    int          stall_after = -1;
    int          stall_cycles = 0;
    int          stall_left = 0;

    // reset and handshake monitors
    int  fe_pin_low = 0;
    int  core_pin_low_fe = 0;
    int  core_pin_low = 0;
    int  since_core_release = 0;
    bit  fe_ready_reported = 1'b0;
    bit  core_valid_reported = 1'b0;
    bit  core_ack_reported = 1'b0;
    bit  fe_watch = 1'b0;
    bit  core_reset_seen = 1'b0;
    bit  fe_watch_released = 1'b0;
    int  fe_watch_edges = 0;
    int  fe_low_edges = 0;
    logic [3:0] fe_ready_fell = '0;
    logic [3:0] fe_ready_back = '0;
    bit  fe_release_watch = 1'b0;
    string release_pin = "rst_fe_n";
    int  fe_release_edges = 0;
    logic [3:0] fe_release_taken = '0;
    logic [3:0] fe_release_offered = '0;
    bit  ack_prev = 1'b0;
    bit  req_seen = 1'b0;
    int  req_high_cycles = 0;
    bit  bist_hold_on = 1'b0;
    bit  bist_busy = 1'b0;
    logic [1:0] bist_hold = '0;

    // sources held for a sleep request
    localparam int SLEEP_HELD_CYCLES = 16;
    bit  source_hold_on = 1'b0;
    int  source_hold_at = 0;
    // source stops and pulse timing
    int  stop_line [4];
    real core_rise_ns = 0.0;
    real fe_rise_ns = 0.0;
    int  pulse_width_ps = 0;
    int  phase_window_ps = 10;

    // throughput figure
    bit  episode_seen = 1'b0;
    real episode_start_ns = 0.0;
    real episode_end_ns = 0.0;

    // ------------------------------------------------------------------
    // Helpers

    function automatic real now_ns();
        return $realtime / unit_ns;
    endfunction

    function automatic logic [31:0] xorshift(input logic [31:0] state);
        logic [31:0] value;
        value = state;
        value = value ^ (value << 13);
        value = value ^ (value >> 17);
        value = value ^ (value << 5);
        return value;
    endfunction

    function automatic logic [63:0] mix64(input logic [63:0] state);
        logic [63:0] value;
        value = state;
        value = (value ^ (value >> 30)) * 64'hBF58_476D_1CE4_E5B9;
        value = (value ^ (value >> 27)) * 64'h94D0_49BB_1331_11EB;
        return value ^ (value >> 31);
    endfunction

    // Mismatches and other errors have their own report limits, so a broken
    // data path cannot hide a protocol error.
    task automatic fail(input string message, input bit mismatch = 1'b0);
        int shown;
        errors++;
        shown = mismatch ? mismatches : errors - mismatches;
        if (shown <= report_limit)
            $display("ERROR [%0.3f ns] %s", now_ns(), message);
        else if (shown == report_limit + 1)
            $display("ERROR [%0.3f ns] further %s are counted but not shown", now_ns(),
                     mismatch ? "mismatches" : "errors");
    endtask

    task automatic note(input string message);
        $display("bench [%0.3f ns] %s", now_ns(), message);
    endtask

    function automatic string label(input logic [28:0] user, input logic last);
        return $sformatf("kind %0d symbol %0d j %0d entry %0d errors %02x last %0d",
                         user[0], user[4:1], user[14:5], user[22:15], user[28:23], last);
    endfunction

    function automatic string lane_sample(input logic [63:0] word);
        return $sformatf("(%0d %0d %0d %0d)", $signed(word[15:0]), $signed(word[31:16]),
                         $signed(word[47:32]), $signed(word[63:48]));
    endfunction

    // Hold a lane before its data beat source_hold_at. Configuration beats
    // still go, and the register is free here, so data_sent is the index of
    // the next data beat.
    function automatic bit source_held(input int lane);
        logic [71:0] line;
        if (!source_hold_on || next_line[lane] >= line_count[lane])
            return 1'b0;
        line = lane_mem[lane * LANE_LINES + next_line[lane]];
        return !line[2] && data_sent[lane] >= source_hold_at;
    endfunction

    // ------------------------------------------------------------------
    // Clocks

    initial begin : core_clock
        real edge_ns;
        clk_core = 1'b0;
        wait (clocks_on);
        edge_ns = now_ns() + core_start_ns;
        forever begin
            edge_ns = edge_ns + core_period_ns / 2.0;
            #(edge_ns * unit_ns - $realtime) clk_core = ~clk_core;
            if (clk_core)
                core_rise_ns = edge_ns;
        end
    end

    initial begin : fe_clock
        real edge_ns;
        clk_fe = 1'b0;
        wait (clocks_on);
        edge_ns = now_ns() + FE_OFFSET_NS;
        forever begin
            edge_ns = edge_ns + FE_PERIOD_NS / 2.0;
            #(edge_ns * unit_ns - $realtime) clk_fe = ~clk_fe;
            if (clk_fe)
                fe_rise_ns = edge_ns;
        end
    end

    // ------------------------------------------------------------------
    // Ingress sources and the ingress reset checks

    always @(posedge clk_fe) begin
        logic [71:0] line;
        logic [63:0] data;
        bit          shake;

        // check ready against both reset pins
        fe_pin_low = rst_fe_n ? 0 : fe_pin_low + 1;
        core_pin_low_fe = rst_core_n ? 0 : core_pin_low_fe + 1;
        if ((fe_pin_low >= 3 || core_pin_low_fe >= 4) && s_tready != 4'b0000) begin
            if (!fe_ready_reported)
                fail($sformatf("s_axis tready %b while a reset pin is held", s_tready));
            fe_ready_reported = 1'b1;
        end
        if (fe_pin_low == 0 && core_pin_low_fe == 0)
            fe_ready_reported = 1'b0;

        // Watch tready from the first edge that samples rst_fe_n low, or
        // rst_core_n low before any clk_core edge has. It must be high
        // RELEASE_EDGES edges after the release or after edge FLUSH_EDGES,
        // whichever is later, and must not fall again once back. A core
        // reset runs a round of its own, so the clk_core edge that samples
        // rst_core_n ends the watch and keeps it off until the pin rises.
        // BIST holds tready low until it ends, so it has no watch either.
        if (rst_core_n)
            core_reset_seen = 1'b0;
        if (bist_busy)
            fe_watch = 1'b0;
        if ((!rst_fe_n || !rst_core_n) && !core_reset_seen && !bist_busy && stimulus_on
                && (!fe_watch || fe_watch_released)) begin
            fe_watch = 1'b1;
            fe_watch_released = 1'b0;
            fe_watch_edges = 0;
            fe_low_edges = 0;
            fe_ready_fell = 4'b0000;
            fe_ready_back = 4'b0000;
        end
        if (fe_watch) begin
            fe_watch_edges++;
            if (rst_fe_n && rst_core_n)
                fe_watch_released = 1'b1;
            else
                fe_low_edges = fe_watch_edges;
            if ((fe_ready_back & ~s_tready) != 4'b0000) begin
                fail($sformatf("s_axis tready of lanes %b fell again %0d clk_fe edges after a reset pin fell (held %0d edges)",
                               fe_ready_back & ~s_tready, fe_watch_edges, fe_low_edges));
                fe_watch = 1'b0;
            end
            fe_ready_back |= fe_ready_fell & s_tready;
            fe_ready_fell |= ~s_tready;
            if (fe_watch && fe_watch_released
                    && fe_watch_edges == (fe_low_edges > FLUSH_EDGES ? fe_low_edges : FLUSH_EDGES) + RELEASE_EDGES) begin
                fe_watch = 1'b0;
                if (s_tready != 4'b1111)
                    fail($sformatf("s_axis tready %b %0d clk_fe edges after a reset pin fell (held %0d edges), not ready by then",
                                   s_tready, fe_watch_edges, fe_low_edges));
            end
        end

        // check that a beat offered after a reset is taken at once
        if (fe_release_watch) begin
            fe_release_edges++;
            fe_release_taken |= s_tvalid & s_tready;
            fe_release_offered &= s_tvalid;
            if (fe_release_edges == 4) begin
                fe_release_watch = 1'b0;
                if ((fe_release_offered & ~fe_release_taken) != 4'b0000)
                    fail($sformatf("lanes %b offered a beat after %s and were not ready within 4 cycles",
                                   fe_release_offered & ~fe_release_taken, release_pin));
            end
        end

        for (int lane = 0; lane < 4; lane++) begin
            shake = s_tvalid[lane] && s_tready[lane];
            if (shake) begin
                lines_sent[lane]++;
                ingress_beats++;
                last_ingress_ns = now_ns();
                if (!s_tuser[lane][2]) begin
                    if (data_sent[lane] < LANE_LINES)
                        data_time[lane][data_sent[lane]] = now_ns();
                    data_sent[lane]++;
                end
            end

            // offer the next beat, or drop valid for a cycle
            if (stimulus_on && (shake || !s_tvalid[lane])) begin
                drop_state[lane] = xorshift(drop_state[lane]);
                if (next_line[lane] < line_count[lane] && next_line[lane] < stop_line[lane]
                        && int'(drop_state[lane][7:0]) >= drop_level && !source_held(lane)) begin
                    line = lane_mem[lane * LANE_LINES + next_line[lane]];
                    case (line[7:6])
                        2'd1, 2'd3: begin
                            if (line[7:6] == 2'd3)
                                prng_state[lane] = control_mem[10 + lane];
                            prng_state[lane] = prng_state[lane] + 64'h9E37_79B9_7F4A_7C15;
                            data = mix64(prng_state[lane]);
                        end
                        2'd2: data = last_data[lane];
                        default: data = line[71:8];
                    endcase
                    last_data[lane] = data;
                    lane_hash[lane] = (lane_hash[lane] ^ data) * FNV_PRIME;
                    lane_hash[lane] = (lane_hash[lane] ^ {60'd0, line[3:0]}) * FNV_PRIME;
                    s_tdata[lane] <= data;
                    s_tuser[lane] <= line[2:0];
                    s_tlast[lane] <= line[3];
                    s_tvalid[lane] <= 1'b1;
                    next_line[lane]++;
                end else begin
                    s_tvalid[lane] <= 1'b0;
                end
            end
        end
    end

    // ------------------------------------------------------------------
    // Egress slave, comparison, AXI4-Stream and power handshake checks

    task automatic check_beat();
        logic [305:0] expected;
        string        text;

        if (egress_count >= expect_count) begin
            mismatches++;
            fail($sformatf("egress beat %0d is beyond the %0d expected: %s", egress_count, expect_count,
                           label(m_axis_tuser, m_axis_tlast)), 1'b1);
        end else begin
            expected = expect_mem[egress_count];
            if (m_axis_tdata != expected[255:0] || m_axis_tuser != expected[284:256]
                    || m_axis_tlast != expected[285]) begin
                mismatches++;
                text = $sformatf("egress beat %0d (ingress data beat %0d) mismatch\n      expected %s\n      got      %s",
                                 egress_count, expected[305:286], label(expected[284:256], expected[285]),
                                 label(m_axis_tuser, m_axis_tlast));
                for (int lane = 0; lane < 4; lane++)
                    if (m_axis_tdata[64 * lane +: 64] != expected[64 * lane +: 64])
                        text = {text, $sformatf("\n      lane %0d expected %s got %s", lane,
                                                lane_sample(expected[64 * lane +: 64]),
                                                lane_sample(m_axis_tdata[64 * lane +: 64]))};
                fail(text, 1'b1);
            end
        end
        if (egress_count < EXPECT_LINES) begin
            egress_time[egress_count] = now_ns();
            egress_stall_mark[egress_count] = egress_stalls;
        end
        egress_count++;
        last_egress_cycle = core_cycle;
    endtask

    always @(posedge clk_core) begin
        bit reset_recent;
        bit shake;

        core_cycle++;
        core_pin_low = rst_core_n ? 0 : core_pin_low + 1;
        if (!rst_core_n) begin
            core_reset_seen = 1'b1;
            fe_watch = 1'b0;
        end
        since_core_release = !rst_core_n ? 0 : since_core_release + 1;
        reset_recent = core_pin_low > 0 || since_core_release < 4 || !stimulus_on;
        shake = m_axis_tvalid && m_axis_tready;

        // outputs while rst_core_n is held
        if (core_pin_low >= 3 && m_axis_tvalid) begin
            if (!core_valid_reported)
                fail("m_axis_tvalid high while rst_core_n is held");
            core_valid_reported = 1'b1;
        end
        // the ack pin is registered, so it may follow the sequencer one edge late
        if (core_pin_low >= 5 && !pwr_sleep_ack) begin
            if (!core_ack_reported)
                fail("pwr_sleep_ack low while rst_core_n is held");
            core_ack_reported = 1'b1;
        end
        if (core_pin_low == 0) begin
            core_valid_reported = 1'b0;
            core_ack_reported = 1'b0;
        end

        // BIST results hold until the next start or a core reset
        if (core_pin_low > 0)
            bist_hold_on = 1'b0;
        if (bist_hold_on && {bist_done, bist_fail} != bist_hold) begin
            fail($sformatf("bist_done %0d and bist_fail %0d changed after BIST without a new start",
                           bist_done, bist_fail));
            bist_hold_on = 1'b0;
        end

        // AXI4-Stream rules on the egress
        if (m_axis_tvalid && m_axis_tkeep != '1 && !reset_recent)
            fail($sformatf("m_axis_tkeep %h is not all ones", m_axis_tkeep));
        if (hold_pending && !reset_recent) begin
            if (!m_axis_tvalid)
                fail("m_axis_tvalid dropped before the beat was accepted");
            else if ({m_axis_tlast, m_axis_tuser, m_axis_tdata} != hold_beat)
                fail("m_axis beat changed while waiting for tready");
        end
        hold_pending = m_axis_tvalid && !m_axis_tready && !reset_recent;
        hold_beat = {m_axis_tlast, m_axis_tuser, m_axis_tdata};
        if (m_axis_tvalid && !m_axis_tready)
            egress_stalls++;
        if (shake && core_pin_low < 3)
            check_beat();

        // power handshake
        req_high_cycles = pwr_sleep_req ? req_high_cycles + 1 : 0;
        if (pwr_sleep_req)
            req_seen = 1'b1;
        if (pwr_sleep_ack && !ack_prev && !reset_recent && !req_seen)
            fail("pwr_sleep_ack rose without pwr_sleep_req");
        if (!pwr_sleep_ack && ack_prev) begin
            if (req_high_cycles >= 8)
                fail("pwr_sleep_ack fell while pwr_sleep_req is high");
            req_seen = pwr_sleep_req;
        end
        ack_prev = pwr_sleep_ack;

        // egress slave, idle until the power-on reset has acted
        egress_rand = xorshift(egress_rand);
        if (!stimulus_on)
            m_axis_tready <= 1'b0;
        else case (egress_mode)
            EG_RANDOM: m_axis_tready <= int'(egress_rand[7:0]) < egress_prob;
            EG_WAIT_VALID: begin
                if (shake || !m_axis_tvalid) begin
                    m_axis_tready <= 1'b0;
                    wait_count = 0;
                    wait_target = int'(egress_rand[9:8]);
                end else if (wait_count >= wait_target) begin
                    m_axis_tready <= 1'b1;
                end else begin
                    wait_count++;
                end
            end
            EG_HOLD: m_axis_tready <= 1'b0;
            default: m_axis_tready <= 1'b1;
        endcase

        // Start the armed stall in the cycle its last beat leaves, so that
        // tready is already low at the next edge.
        if (stall_after >= 0 && egress_count >= stall_after) begin
            note($sformatf("m_axis_tready held low for %0d cycles after egress beat %0d", stall_cycles,
                           egress_count));
            stall_left = stall_cycles;
            stall_after = -1;
        end
        if (stall_left > 0) begin
            m_axis_tready <= 1'b0;
            stall_left--;
        end

        // watchdogs
        if (shake || ingress_beats != 0 && last_ingress_ns > now_ns() - 2.0 * FE_PERIOD_NS)
            last_progress = core_cycle;
        if (!finishing && core_cycle > max_cycles) begin
            fail($sformatf("watchdog: %0d core cycles, lane 0 at data beat %0d, %0d of %0d egress beats, script at event %0d",
                           core_cycle, data_sent[0], egress_count, expect_count, events_done));
            finish_run();
        end
        if (!finishing && core_cycle - last_progress > longint'(STALL_LIMIT)) begin
            fail($sformatf("watchdog: no transfer for %0d core cycles, lane 0 at data beat %0d, %0d of %0d egress beats, script at event %0d",
                           STALL_LIMIT, data_sent[0], egress_count, expect_count, events_done));
            finish_run();
        end
    end

    // ------------------------------------------------------------------
    // Script

    task automatic wait_ack(input bit level, input int limit, input string what);
        int cycles;
        cycles = 0;
        while (pwr_sleep_ack != level && cycles < limit) begin
            @(posedge clk_core);
            cycles++;
        end
        if (pwr_sleep_ack != level)
            fail($sformatf("pwr_sleep_ack not %0d within %0d cycles of %s", level, limit, what));
        else
            note($sformatf("pwr_sleep_ack %0d after %0d cycles", level, cycles));
    endtask

    task automatic start_bist();
        @(negedge clk_fe);
        bist_hold_on = 1'b0;
        bist_busy = 1'b1;
        bist_start = 1'b1;
        note("bist_start raised");
        repeat (4) @(posedge clk_core);
        @(negedge clk_fe);
        bist_start = 1'b0;
    endtask

    task automatic run_bist(input bit expect_fail, input int limit, input int sleep_delay);
        int     cycles;
        bit     fail_seen;
        bit     sleep_raised;
        bit     ack_seen;
        int     busy_cycles;
        longint ready_cycles;
        longint history [512];

        start_bist();

        cycles = 0;
        while (bist_done && cycles < 256) begin
            @(posedge clk_core);
            cycles++;
        end
        if (bist_done)
            fail("bist_done stays high after bist_start");
        fail_seen = 1'b0;
        sleep_raised = 1'b0;
        ack_seen = 1'b0;
        ready_cycles = 0;
        busy_cycles = 0;
        while (!bist_done && cycles < limit) begin
            history[busy_cycles % 512] = ready_cycles;
            @(posedge clk_core);
            cycles++;
            busy_cycles++;
            if (s_tready != 4'b0000)
                ready_cycles++;
            if (bist_fail && !expect_fail && !fail_seen) begin
                fail("bist_fail rose during BIST");
                fail_seen = 1'b1;
            end

            // raise a sleep request, which must wait for the end of BIST
            if (sleep_delay != 0 && busy_cycles == sleep_delay) begin
                @(negedge clk_core);
                pwr_sleep_req = 1'b1;
                sleep_raised = 1'b1;
                note($sformatf("pwr_sleep_req raised %0d cycles into BIST", busy_cycles));
            end
            if (sleep_raised && pwr_sleep_ack && !bist_done && !ack_seen) begin
                fail("pwr_sleep_ack rose during BIST");
                ack_seen = 1'b1;
            end
        end
        if (!bist_done) begin
            fail($sformatf("bist_done not high within %0d cycles", limit));
        end else begin
            // count a finished run as progress, since the sources may rest
            // through several runs in a row
            last_progress = core_cycle;
            bist_busy = 1'b0;
            note($sformatf("bist_done after %0d cycles, bist_fail %0d", cycles, bist_fail));
            bist_hold = {bist_done, bist_fail};
            bist_hold_on = 1'b1;
            if (bist_fail != expect_fail)
                fail($sformatf("bist_fail %0d, expected %0d", bist_fail, expect_fail));
            // look at the stretch that ends a few cycles before bist_done
            if (busy_cycles < 400)
                fail($sformatf("BIST took only %0d cycles", busy_cycles));
            else if (history[(busy_cycles - 12) % 512] != history[(busy_cycles - 312) % 512])
                fail($sformatf("s_axis tready high in %0d cycles while BIST holds it low",
                               history[(busy_cycles - 12) % 512] - history[(busy_cycles - 312) % 512]));
        end
    endtask

    // Wait until every lane has sent the beats ahead of its stop, then let
    // the block take what it can
    task automatic settle(input int cycles);
        int  waited;
        bit  behind;
        waited = 0;
        do begin
            behind = 1'b0;
            for (int lane = 0; lane < 4; lane++)
                if (lines_sent[lane] < stop_line[lane] && lines_sent[lane] < line_count[lane])
                    behind = 1'b1;
            if (behind) begin
                @(posedge clk_core);
                waited++;
            end
        end while (behind && waited < SETTLE_LIMIT);
        if (behind) begin
            fail($sformatf("lanes short of their stops after %0d cycles: sent %0d %0d %0d %0d beats",
                           waited, lines_sent[0], lines_sent[1], lines_sent[2], lines_sent[3]));
        end else begin
            note($sformatf("sources stopped after %0d %0d %0d %0d beats",
                           lines_sent[0], lines_sent[1], lines_sent[2], lines_sent[3]));
        end
        repeat (cycles) @(posedge clk_core);
    endtask

    // Pulse reset pins at a time set from one clock's rising edge. With
    // arg[10] set, take only an edge that follows the other clock's last
    // rising edge by arg[9:0] ps, within phase_window_ps, so a pulse meets
    // both synchronizers at a known phase.
    task automatic reset_pulse(input logic [23:0] arg);
        bit  on_core;
        real offset_ns;
        real phase_ns;
        real window_ns;
        real since_ns;
        int  edges;
        string pins;
        string reference;
        string other;

        on_core = arg[21];
        reference = on_core ? "clk_core" : "clk_fe";
        other = on_core ? "clk_fe" : "clk_core";
        offset_ns = real'(arg[20:11]) / 1000.0;
        phase_ns = real'(arg[9:0]) / 1000.0;
        window_ns = real'(phase_window_ps) / 1000.0;

        // find the reference edge
        edges = 0;
        forever begin
            if (on_core)
                @(posedge clk_core);
            else
                @(posedge clk_fe);
            since_ns = now_ns() - (on_core ? fe_rise_ns : core_rise_ns);
            if (!arg[10] || (since_ns - phase_ns <= window_ns && phase_ns - since_ns <= window_ns))
                break;
            edges++;
            if (edges == 512) begin
                fail($sformatf("no %s edge %0d ps after a %s edge in 512 cycles", reference, arg[9:0], other));
                break;
            end
        end

        // pulse the pins
        #(offset_ns * unit_ns);
        pins = "";
        if (arg[23]) begin
            rst_core_n = 1'b0;
            pins = "rst_core_n ";
        end
        if (arg[22]) begin
            rst_fe_n = 1'b0;
            pins = {pins, "rst_fe_n "};
        end
        note($sformatf("%spulsed for %0d ps, %0d ps after a %s edge that follows a %s edge by %0.0f ps",
                       pins, pulse_width_ps, arg[20:11], reference, other, 1000.0 * since_ns));
        #(real'(pulse_width_ps) / 1000.0 * unit_ns);
        if (arg[23])
            rst_core_n = 1'b1;
        if (arg[22])
            rst_fe_n = 1'b1;
    endtask

    task automatic run_script();
        logic [63:0] word;
        int action;
        int trigger;
        int value;
        int arg;
        int waited;

        for (int index = 0; index < event_count; index++) begin
            word = control_mem[EVENT_BASE + index];
            action = int'(word[63:58]);
            trigger = int'(word[57:56]);
            value = int'(word[55:24]);
            arg = int'(word[23:0]);

            case (trigger)
                AT_DATA: wait (data_sent[0] >= value);
                AFTER: repeat (value) @(posedge clk_core);
                default: fail($sformatf("unknown script trigger %0d", trigger));
            endcase

            case (action)
                ACT_FE_RESET: begin
                    @(negedge clk_fe);
                    rst_fe_n = 1'b0;
                    note($sformatf("rst_fe_n asserted at lane 0 data beat %0d for %0d cycles", data_sent[0], arg));
                    repeat (arg) @(posedge clk_fe);
                    @(negedge clk_fe);
                    rst_fe_n = 1'b1;
                    note("rst_fe_n released");
                end
                ACT_CORE_RESET: begin
                    @(negedge clk_core);
                    rst_core_n = 1'b0;
                    note($sformatf("rst_core_n asserted at lane 0 data beat %0d for %0d cycles", data_sent[0], arg));
                    repeat (arg) @(posedge clk_core);
                    @(negedge clk_core);
                    rst_core_n = 1'b1;
                    if (arg >= CLEARED_HOLD && rst_fe_n) begin
                        fe_release_watch = 1'b1;
                        release_pin = "rst_core_n";
                        fe_release_edges = 0;
                        fe_release_taken = 4'b0000;
                        fe_release_offered = 4'b1111;
                    end
                    note("rst_core_n released");
                end
                ACT_BOTH_RESET: begin
                    @(negedge clk_core);
                    rst_core_n = 1'b0;
                    rst_fe_n = 1'b0;
                    note($sformatf("rst_core_n and rst_fe_n asserted together at lane 0 data beat %0d for %0d cycles",
                                   data_sent[0], arg));
                    repeat (arg) @(posedge clk_core);
                    @(negedge clk_core);
                    rst_core_n = 1'b1;
                    rst_fe_n = 1'b1;
                    note("rst_core_n and rst_fe_n released together");
                end
                ACT_SLEEP: begin
                    @(negedge clk_core);
                    pwr_sleep_req = 1'b1;
                    note($sformatf("pwr_sleep_req raised at lane 0 data beat %0d", data_sent[0]));
                end
                ACT_WAKE: begin
                    @(negedge clk_core);
                    pwr_sleep_req = 1'b0;
                    note($sformatf("pwr_sleep_req lowered at lane 0 data beat %0d", data_sent[0]));
                    if (arg != 0)
                        wait_ack(1'b0, arg, "the wake request");
                end
                ACT_WAIT_ACK: wait_ack(1'b1, arg, "the sleep request");
                ACT_BIST: run_bist(word[23], int'(word[14:0]), 16 * int'(word[22:15]));
                ACT_SLEEP_HELD: begin
                    source_hold_at = arg;
                    source_hold_on = 1'b1;
                    wait (data_sent[0] >= arg && data_sent[1] >= arg && data_sent[2] >= arg
                          && data_sent[3] >= arg);
                    @(negedge clk_core);
                    pwr_sleep_req = 1'b1;
                    note($sformatf("pwr_sleep_req raised with every lane held before data beat %0d", arg));

                    // let the request reach the distributor before the next beat does
                    repeat (SLEEP_HELD_CYCLES) @(posedge clk_core);
                    source_hold_on = 1'b0;
                    note("sources go on");
                end
                ACT_EGRESS: begin
                    egress_mode = int'(arg[19:16]);
                    egress_prob = int'(arg[7:0]);
                    note($sformatf("egress slave mode %0d, ready level %0d", egress_mode, egress_prob));
                    if (arg[20]) begin
                        if (egress_mode == EG_HOLD) begin
                            episode_start_ns = now_ns();
                        end else begin
                            episode_end_ns = now_ns();
                            episode_seen = 1'b1;
                        end
                    end
                end
                ACT_EGRESS_STALL: begin
                    stall_cycles = int'(arg[23:13]);
                    stall_after = int'(arg[12:0]);
                    note($sformatf("egress stall of %0d cycles armed for egress beat %0d", stall_cycles,
                                   stall_after));
                end
                ACT_STOP: begin
                    for (int lane = 0; lane < 4; lane++)
                        if (arg[20 + lane])
                            stop_line[lane] = arg[19:0] == NO_STOP ? LANE_LINES + 1 : int'(arg[19:0]);
                    note($sformatf("source stops at beats %0d %0d %0d %0d", stop_line[0], stop_line[1],
                                   stop_line[2], stop_line[3]));
                end
                ACT_SETTLE: settle(arg);
                ACT_PULSE_WIDTH: pulse_width_ps = arg;
                ACT_PHASE_WINDOW: phase_window_ps = arg;
                ACT_PULSE: reset_pulse(word[23:0]);
                ACT_GAPS: begin
                    drop_level = arg;
                    note($sformatf("sources drop valid at level %0d of 256", drop_level));
                end
                ACT_BIST_START: start_bist();
                ACT_WAIT_DONE: begin
                    waited = 0;
                    while (!bist_done && waited < VOIDED_BIST_LIMIT) begin
                        @(posedge clk_core);
                        waited++;
                    end
                    last_progress = core_cycle;
                    bist_busy = !bist_done;
                    note($sformatf("voided BIST: bist_done %0d bist_fail %0d after %0d more cycles",
                                   bist_done, bist_fail, waited));
                end
                default: fail($sformatf("unknown script action %0d", action));
            endcase
            events_done = index + 1;
        end
        script_done = 1'b1;
    endtask

    // ------------------------------------------------------------------
    // Throughput and power window

    task automatic report_figure();
        real    latency;
        real    best;
        real    estimate;
        real    cycles;
        real    figure;
        int     samples;
        int     first;
        int     last;
        int     origin;
        int     period;
        int     crossed;
        int     p_first;
        int     p_last;
        int     power_from;
        int     power_to;
        bit     full;
        const int margin = 4;

        // latency of a beat that meets an empty pipeline, from its last lane
        best = 1.0e30;
        samples = 0;
        for (int beat = 0; beat < egress_count && beat < expect_count; beat++) begin
            if (egress_time[beat] >= episode_start_ns)
                break;
            origin = int'(expect_mem[beat][305:286]);
            latency = 1.0e30;
            for (int lane = 0; lane < 4; lane++)
                if (egress_time[beat] - data_time[lane][origin] < latency)
                    latency = egress_time[beat] - data_time[lane][origin];
            if (latency < best)
                best = latency;
            samples++;
        end
        if (!episode_seen || samples < 16) begin
            fail($sformatf("throughput: %0d egress beats before the back-pressure episode, need 16", samples));
            return;
        end

        // longest run of beats taken while every FIFO held more data
        first = -1;
        last = -1;
        for (int beat = 0; beat < egress_count && beat < expect_count; beat++) begin
            if (egress_time[beat] < episode_end_ns + best + 4.0 * core_period_ns)
                continue;
            origin = int'(expect_mem[beat][305:286]);
            estimate = egress_time[beat] - best;
            full = origin + margin < LANE_LINES;
            for (int lane = 0; lane < 4 && full; lane++)
                full = data_sent[lane] > origin + margin && data_time[lane][origin + margin] <= estimate;
            if (full) begin
                if (first < 0)
                    first = beat;
                last = beat;
            end else if (first >= 0) begin
                break;
            end
        end
        if (first < 0 || last - first < 16) begin
            fail($sformatf("throughput: no window with every ingress FIFO holding data (latency %0.3f ns, episode %0.3f to %0.3f ns, window beats %0d to %0d)",
                           best, episode_start_ns, episode_end_ns, first, last));
            return;
        end
        if (egress_stall_mark[last] != egress_stall_mark[first]) begin
            fail("throughput: the egress stalled inside the window");
            return;
        end

        p_first = int'(expect_mem[first][305:286]);
        p_last = int'(expect_mem[last][305:286]);
        period = int'(control_mem[20]);
        crossed = 0;
        for (int start = int'(control_mem[19]); start <= p_last; start += period)
            if (start > p_first)
                crossed++;
        cycles = (egress_time[last] - egress_time[first]) / core_period_ns;
        if (crossed < 2) begin
            fail($sformatf("throughput: the window (data beats %0d to %0d, %0.1f core cycles) holds %0d slot starts, need 2",
                           p_first, p_last, cycles, crossed));
            return;
        end
        figure = 4.0 * real'(p_last - p_first) / cycles;
        note($sformatf("empty-pipeline latency %0.3f ns, window data beats %0d to %0d over %0.1f core cycles, %0d slot starts",
                       best, p_first, p_last, cycles, crossed));
        $display("FIGURE subcarriers_per_cycle %0.4f", figure);

        power_from = int'(control_mem[21]);
        power_to = int'(control_mem[22]);
        if (power_to >= data_sent[0]) begin
            fail("power window: lane 0 never reached its end");
            return;
        end
        $display("FIGURE power_from_ns %0.3f", data_time[0][power_from]);
        $display("FIGURE power_to_ns %0.3f", data_time[0][power_to]);
        note($sformatf("power window ingress rate %0.4f beats a clk_fe cycle on lane 0",
                       real'(power_to - power_from) * FE_PERIOD_NS
                       / (data_time[0][power_to] - data_time[0][power_from])));
    endtask

    // ------------------------------------------------------------------
    // Verdict

    task automatic finish_run();
        finishing = 1'b1;
        note($sformatf("pins: s_axis tvalid %b tready %b, m_axis tvalid %0d tready %0d, pwr_sleep_req %0d ack %0d, bist_done %0d fail %0d",
                       s_tvalid, s_tready, m_axis_tvalid, m_axis_tready, pwr_sleep_req, pwr_sleep_ack,
                       bist_done, bist_fail));
        note($sformatf("%0d core cycles, %0d of %0d egress beats, %0d mismatches",
                       core_cycle, egress_count, expect_count, mismatches));
        if (egress_count != expect_count)
            fail($sformatf("%0d egress beats came out, %0d expected", egress_count, expect_count));
        for (int lane = 0; lane < 4; lane++) begin
            if (lines_sent[lane] != line_count[lane])
                fail($sformatf("lane %0d sent %0d of %0d beats", lane, lines_sent[lane], line_count[lane]));
            else if (lane_hash[lane] != control_mem[14 + lane])
                fail($sformatf("lane %0d stimulus hash %h differs from the case file's %h",
                               lane, lane_hash[lane], control_mem[14 + lane]));
        end
        if (!script_done)
            fail($sformatf("script stopped at event %0d of %0d", events_done, event_count));
        if (stall_after >= 0)
            fail($sformatf("egress stall armed for egress beat %0d never began", stall_after));
        if (egress_count == expect_count && control_mem[18][0])
            report_figure();
        if (errors == 0) begin
            $display("BENCH PASS");
        end else begin
            $display("BENCH FAIL: %0d errors, %0d mismatches", errors, mismatches);
        end
        $finish;
    endtask

    // ------------------------------------------------------------------
    // Main sequence

    initial begin : main
        string name;
        longint quiet;

        for (int lane = 0; lane < 4; lane++) begin
            s_tdata[lane] = '0;
            s_tuser[lane] = '0;
            s_tlast[lane] = 1'b0;
        end

        // run selection
        if (!$value$plusargs("test=%s", test_name)) begin
            $display("BENCH FAIL: no +test=NAME given");
            $finish;
            wait (0);
        end
        if (!$value$plusargs("seed=%d", seed))
            seed = 1;
        if (!$value$plusargs("period_ns=%f", core_period_ns))
            core_period_ns = 0.941;
        if (!$value$plusargs("cases=%s", case_dir))
            case_dir = "tests/cases";
        if (!$value$plusargs("report=%d", report_limit))
            report_limit = 10;

        // load the case
        for (int index = 0; index < CONTROL_WORDS; index++)
            control_mem[index] = '0;
        name = {case_dir, "/", test_name};
        $readmemh({name, "/control.hex"}, control_mem);
        if (control_mem[0] != MAGIC) begin
            $display("BENCH FAIL: cannot read %s/control.hex", name);
            $finish;
            wait (0);
        end
        for (int lane = 0; lane < 4; lane++) begin
            line_count[lane] = int'(control_mem[1 + lane]);
            $readmemh($sformatf("%s/lane%0d.hex", name, lane), lane_mem, lane * LANE_LINES);
        end
        expect_count = int'(control_mem[5]);
        event_count = int'(control_mem[6]);
        max_cycles = longint'(control_mem[7]);
        drop_level = int'(control_mem[8][7:0]);
        egress_mode = int'(control_mem[9][3:0]);
        egress_prob = int'(control_mem[9][15:8]);
        if (expect_count > 0)
            $readmemh({name, "/expect.hex"}, expect_mem);

        // Delay clk_core so that its first rising edge comes the case's
        // phase in ps after clk_fe's first one. Beat arrival in the core
        // follows this phase, and some bank hazards show only at some phases.
        if (control_mem[24][63])
            core_start_ns = FE_OFFSET_NS + (FE_PERIOD_NS - core_period_ns) / 2.0
                            + real'(control_mem[24][31:0]) / 1000.0;

        if (event_count > CONTROL_WORDS - EVENT_BASE || expect_count > EXPECT_LINES) begin
            $display("BENCH FAIL: case %s is larger than the bench", name);
            $finish;
            wait (0);
        end

        // seed the sources and the slave
        for (int lane = 0; lane < 4; lane++) begin
            prng_state[lane] = control_mem[10 + lane];
            lane_hash[lane] = FNV_BASIS;
            drop_state[lane] = 32'h9E37_79B9 ^ (seed * 32'h0101_0101 + lane * 32'h1F35_A7C3);
            if (drop_state[lane] == 0)
                drop_state[lane] = 32'h1;
            next_line[lane] = 0;
            stop_line[lane] = LANE_LINES + 1;
            lines_sent[lane] = 0;
            data_sent[lane] = 0;
            last_data[lane] = '0;
        end
        egress_rand = 32'h2545_F491 ^ (seed * 32'h9E37_79B9);
        if (egress_rand == 0)
            egress_rand = 32'h1;

        // learn the time unit, then start the clocks
        #1ns;
        unit_ns = $realtime;
        clocks_on = 1'b1;
        note($sformatf("run %s seed %0d: clk_core %0.3f ns, clk_fe %0.3f ns, lanes %0d %0d %0d %0d beats, %0d egress beats, %0d script events",
                       test_name, seed, core_period_ns, FE_PERIOD_NS, line_count[0], line_count[1],
                       line_count[2], line_count[3], expect_count, event_count));
        if (control_mem[24][63])
            note($sformatf("clk_core rises %0d ps after clk_fe", control_mem[24][31:0]));

        // power-on reset, then the partitions wake
        repeat (16) @(posedge clk_core);
        @(negedge clk_fe);
        rst_fe_n = 1'b1;
        repeat (3) @(posedge clk_core);
        @(negedge clk_core);
        rst_core_n = 1'b1;
        note("resets released");
        stimulus_on = 1'b1;
        wait_ack(1'b0, 2000, "the power-on reset");

        fork
            run_script();
        join_none

        // wait for the last beat, then for silence
        wait (lines_sent[0] == line_count[0] && lines_sent[1] == line_count[1]
              && lines_sent[2] == line_count[2] && lines_sent[3] == line_count[3] && script_done);
        note("every ingress beat sent");
        quiet = 0;
        while (quiet < 2000 && core_cycle - last_egress_cycle < 20000) begin
            @(posedge clk_core);
            quiet = egress_count >= expect_count ? quiet + 1 : 0;
        end
        if (pwr_sleep_req == 1'b0 && pwr_sleep_ack)
            fail("pwr_sleep_ack high at the end with pwr_sleep_req low");
        finish_run();
    end

endmodule
