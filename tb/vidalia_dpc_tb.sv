// Vidalia-DPC top-level testbench

`timescale 1ns / 1ps

module vidalia_dpc_tb;

    localparam int MAX_CYCLES = 32768;
    localparam int MAX_OPS = 1024;
    localparam int MAX_REPORTS = 20;
    localparam logic [135:0] STIM_IDLE = {4'b0011, 132'b0};
    // clk_scan period of design.json, for the edges that a case takes from clk_scan
    localparam int SCAN_PERIOD_PS = 4000;

    localparam int MODE_ASAP = 0;
    localparam int MODE_AT = 1;
    localparam int MODE_OFFER = 2;

    localparam int RESP_OKAY = 0;
    localparam int RESP_SLVERR = 2;
    localparam int RESP_CORE_RESET = 8'h10;
    localparam int RESP_DROPPED = 8'h20;
    localparam int NO_LINK = 16'hFFFF;

    // Ports
    logic         clk_core = 1'b0;
    logic         clk_cfg = 1'b0;
    // Start with the resets high, so that their first fall is an edge that
    // the synchronizers' asynchronous clears see in a gate-level netlist
    logic         core_rst_n = 1'b1;
    logic         cfg_rst_n = 1'b1;
    logic [127:0] smp_data = '0;
    logic         smp_valid = 1'b0;
    wire  [511:0] dac_sel;
    wire  [79:0]  dac_bin;
    logic [15:0]  axi_awaddr = '0;
    logic         axi_awvalid = 1'b0;
    wire          axi_awready;
    logic [31:0]  axi_wdata = '0;
    logic [3:0]   axi_wstrb = '0;
    logic         axi_wvalid = 1'b0;
    wire          axi_wready;
    wire  [1:0]   axi_bresp;
    wire          axi_bvalid;
    logic         axi_bready = 1'b1;
    logic [15:0]  axi_araddr = '0;
    logic         axi_arvalid = 1'b0;
    wire          axi_arready;
    wire  [31:0]  axi_rdata;
    wire  [1:0]   axi_rresp;
    wire          axi_rvalid;
    logic         axi_rready = 1'b1;
    logic         clk_scan = 1'b0;
    logic         scan_mode = 1'b0;
    logic         scan_en = 1'b0;
    logic [31:0]  scan_in = '0;
    wire  [31:0]  scan_out;

    vidalia_dpc dut (
        .clk_core   (clk_core),
        .clk_cfg    (clk_cfg),
        .core_rst_n (core_rst_n),
        .cfg_rst_n  (cfg_rst_n),
        .smp_data   (smp_data),
        .smp_valid  (smp_valid),
        .dac_sel    (dac_sel),
        .dac_bin    (dac_bin),
        .axi_awaddr (axi_awaddr),
        .axi_awvalid(axi_awvalid),
        .axi_awready(axi_awready),
        .axi_wdata  (axi_wdata),
        .axi_wstrb  (axi_wstrb),
        .axi_wvalid (axi_wvalid),
        .axi_wready (axi_wready),
        .axi_bresp  (axi_bresp),
        .axi_bvalid (axi_bvalid),
        .axi_bready (axi_bready),
        .axi_araddr (axi_araddr),
        .axi_arvalid(axi_arvalid),
        .axi_arready(axi_arready),
        .axi_rdata  (axi_rdata),
        .axi_rresp  (axi_rresp),
        .axi_rvalid (axi_rvalid),
        .axi_rready (axi_rready),
        .clk_scan   (clk_scan),
        .scan_mode  (scan_mode),
        .scan_en    (scan_en),
        .scan_in    (scan_in),
        .scan_out   (scan_out)
    );

    // Case files
    logic [135:0] stim_mem [0:MAX_CYCLES-1];
    logic [184:0] expected_mem [0:MAX_CYCLES-1];
    logic [255:0] op_mem [0:MAX_OPS-1];
    logic [31:0]  info_mem [0:15];

    string test_name = "workload";
    string cases_root = "tests/cases/";
    bit    verbose = 1'b0;
    real   period_ns = 0.8889;
    real   drive_ns;
    real   fall_ns;
    real   sample_ns;
    real   rest_ns;
    real   scan_drive_ns;
    real   scan_fall_ns;
    real   scan_sample_ns;
    real   scan_rest_ns;

    // Run state
    int    edge_index = -1;
    int    base = 0;
    bit    in_case = 1'b0;
    bit    random_start = 1'b0;
    int    stim_count = 0;
    int    op_count = 0;
    int    errors = 0;
    int    reports = 0;
    bit    noise = 1'b0;
    bit    checks_on = 1'b0;
    bit    reset_seen = 1'b0;
    int    core_hold = 0;
    int    cfg_hold = 0;
    int    core_fall_edge = -1;
    int    design_terms = 0;
    bit    scan_next = 1'b0;
    bit    scan_clock_next = 1'b0;

    // Master state
    bit    op_started [0:MAX_OPS-1];
    bit    op_done [0:MAX_OPS-1];
    logic [1:0] op_bresp [0:MAX_OPS-1];
    int    next_op = 0;
    int    write_latency = 1;
    int    read_latency = 1;
    int    write_offer = -1;
    int    write_offer_edge = 0;
    int    b_wait = -1;
    int    b_accept_edge = 0;
    int    b_rise_edge = -1;
    int    b_held = 0;
    logic [1:0]  b_last = '0;
    int    read_offer = -1;
    int    read_offer_edge = 0;
    int    r_wait = -1;
    int    r_held = 0;
    logic [33:0] r_last = '0;
    logic [31:0] last_rdata = '0;
    bit    awready_before = 1'b0;
    bit    arready_before = 1'b0;

    // Figures
    real   load_start_ns = -1.0;
    real   load_end_ns = -1.0;
    real   mute_start_ns = -1.0;
    real   mute_end_ns = -1.0;
    int    latency = -1;
    int    load_cycles = 0;
    int    load_matched = 0;
    logic [591:0] held_word = '0;

    // Report a failure
    function automatic void fail(string message);
        errors++;
        if (reports < MAX_REPORTS) begin
            $display("BENCH FAIL %s: cycle %0d: %s", test_name, edge_index - base, message);
        end else if (reports == MAX_REPORTS) begin
            $display("BENCH FAIL %s: further failures not shown", test_name);
        end
        reports++;
    endfunction

    // Op fields
    function automatic bit op_read(int i);
        return op_mem[i][248];
    endfunction

    function automatic bit op_early(int i);
        return op_mem[i][249];
    endfunction

    function automatic bit op_calibrate(int i);
        return op_mem[i][250];
    endfunction

    function automatic int op_mode(int i);
        return int'(op_mem[i][247:240]);
    endfunction

    function automatic int op_cycle(int i);
        return int'(op_mem[i][239:224]);
    endfunction

    function automatic int op_low(int i);
        return int'(op_mem[i][223:208]);
    endfunction

    function automatic int op_high(int i);
        return int'(op_mem[i][207:192]);
    endfunction

    function automatic int op_after(int i);
        return int'(op_mem[i][191:176]);
    endfunction

    function automatic int op_resp(int i);
        return int'(op_mem[i][87:80]);
    endfunction

    function automatic int op_delay(int i);
        return int'(op_mem[i][79:72]);
    endfunction

    function automatic int op_link(int i);
        return int'(op_mem[i][71:56]);
    endfunction

    // Cells of one lane that are on
    function automatic logic [63:0] cell_span(int start, int count);
        logic [127:0] ones;
        ones = (128'd1 << count) - 128'd1;
        ones = ones << start;
        return ones[63:0] | ones[127:64];
    endfunction

    function automatic logic [591:0] expected_word(logic [184:0] line);
        logic [591:0] word;
        for (int lane = 0; lane < 8; lane++) begin
            word[64*lane +: 64] = cell_span(int'(line[13*lane +: 6]), int'(line[13*lane+6 +: 7]));
        end
        word[591:512] = line[183:104];
        return word;
    endfunction

    // Start transfers whose turn has come
    function automatic bit channel_ready(int i);
        for (int j = next_op; j < i; j++) begin
            if (!op_started[j] && op_read(j) == op_read(i)) begin
                return 1'b0;
            end
        end
        if (op_after(i) != 16'hFFFF && !op_done[op_after(i)]) begin
            return 1'b0;
        end
        if (op_read(i)) begin
            return read_offer < 0 && r_wait < 0;
        end
        return write_offer < 0 && (b_wait < 0 || op_early(i));
    endfunction

    function automatic void start_ops(int cycle);
        int latency_edges;
        while (next_op < op_count && op_started[next_op]) begin
            next_op++;
        end
        for (int i = next_op; i < op_count && i < next_op + 6; i++) begin
            if (op_started[i]) begin
                continue;
            end
            latency_edges = 2 * (op_read(i) ? read_latency : write_latency);
            case (op_mode(i))
                MODE_AT: begin
                    if (cycle < op_cycle(i) - latency_edges) begin
                        continue;
                    end
                    if (cycle > op_cycle(i) - latency_edges || !channel_ready(i)) begin
                        fail($sformatf("transfer %0d cannot be offered for edge %0d", i, op_cycle(i)));
                        op_started[i] = 1'b1;
                        op_done[i] = 1'b1;
                        continue;
                    end
                end
                MODE_OFFER: begin
                    if (cycle < op_cycle(i)) begin
                        continue;
                    end
                    if (!channel_ready(i)) begin
                        if (cycle > op_cycle(i)) begin
                            fail($sformatf("transfer %0d cannot be offered at cycle %0d", i, op_cycle(i)));
                            op_started[i] = 1'b1;
                            op_done[i] = 1'b1;
                        end
                        continue;
                    end
                end
                default: begin
                    if (cycle < op_cycle(i) || !channel_ready(i)) begin
                        continue;
                    end
                end
            endcase
            op_started[i] = 1'b1;
            if (op_read(i)) begin
                read_offer = i;
                read_offer_edge = edge_index;
            end else begin
                write_offer = i;
                write_offer_edge = edge_index;
            end
        end
    endfunction

    // Drive the inputs for the next edge
    function automatic void drive_inputs();
        int cycle;
        logic [135:0] line;
        bit core_pin_before;
        core_pin_before = core_rst_n;
        cycle = edge_index + 1 - base;
        noise = 1'b0;
        scan_next = 1'b0;
        scan_clock_next = 1'b0;
        if (in_case) begin
            line = cycle >= 0 && cycle < stim_count ? stim_mem[cycle] : STIM_IDLE;
            core_rst_n = line[132];
            cfg_rst_n = line[133];
            noise = line[134];
            scan_next = line[135];
            scan_clock_next = line[129];
            smp_valid = line[128];
            smp_data = line[127:0];
        end else if (random_start) begin
            core_rst_n = !(cycle >= 12 && cycle < 20);
            cfg_rst_n = core_rst_n;
            noise = cycle < 20;
            smp_valid = 1'b0;
            smp_data = '0;
        end else begin
            core_rst_n = cycle >= 16;
            cfg_rst_n = cycle >= 16;
            smp_valid = 1'b0;
            smp_data = '0;
        end
        if (!core_rst_n && core_pin_before) begin
            core_fall_edge = edge_index + 1;
        end

        // Drive the master on clk_cfg
        if (edge_index % 2 == 0) begin
            if (cfg_rst_n) begin
                start_ops(edge_index - base);
            end
            // Drive junk on idle channels, because a slave must not use it
            axi_awvalid = write_offer >= 0 && cfg_rst_n;
            axi_wvalid = axi_awvalid;
            if (write_offer >= 0) begin
                axi_awaddr = op_mem[write_offer][175:160];
                axi_wdata = op_mem[write_offer][159:128];
                axi_wstrb = op_mem[write_offer][91:88];
            end else begin
                axi_awaddr = 16'($urandom);
                axi_wdata = $urandom;
                axi_wstrb = 4'($urandom);
            end
            axi_arvalid = read_offer >= 0 && cfg_rst_n;
            if (read_offer >= 0) begin
                axi_araddr = op_mem[read_offer][175:160];
            end else begin
                axi_araddr = 16'($urandom);
            end
            axi_bready = !(b_wait >= 0 && b_held < op_delay(b_wait));
            axi_rready = !(r_wait >= 0 && r_held < op_delay(r_wait));
        end

        // Drive noise during a reset
        if (noise) begin
            smp_data = {$urandom, $urandom, $urandom, $urandom};
            smp_valid = $urandom_range(0, 1);
            axi_awvalid = $urandom_range(0, 1);
            axi_wvalid = $urandom_range(0, 1);
            axi_arvalid = $urandom_range(0, 1);
            axi_awaddr = $urandom_range(0, 63);
            axi_araddr = $urandom_range(0, 63);
            axi_wdata = $urandom;
            axi_wstrb = $urandom_range(0, 15);
            if (!checks_on) begin
                axi_bready = $urandom_range(0, 1);
                axi_rready = $urandom_range(0, 1);
            end
        end
    endfunction

    // Check a write response
    function automatic void finish_write(int accept_edge);
        int expected;
        int offset;
        bit prompt;
        expected = op_resp(b_wait);
        if (expected == RESP_CORE_RESET) begin
            expected = core_fall_edge > b_accept_edge && core_fall_edge <= b_rise_edge ? RESP_SLVERR : RESP_OKAY;
        end

        // Refusals and register writes are answered at the accepting edge,
        // unless a core reset met the write first
        offset = int'(op_mem[b_wait][175:160]) & 16'hFFFC;
        prompt = expected == RESP_SLVERR || (expected == RESP_OKAY && (offset == 0 || (offset >= 'h20 && offset <= 'h2C)));
        if (prompt && !(core_fall_edge > b_accept_edge && core_fall_edge <= b_rise_edge) && b_rise_edge != b_accept_edge) begin
            fail($sformatf("transfer %0d to 0x%04h: BVALID rose after edge %0d, accepted at %0d", b_wait,
                           op_mem[b_wait][175:160], b_rise_edge - base, b_accept_edge - base));
        end
        if (verbose) begin
            $display("[%s] transfer %0d write 0x%04h accepted %0d response %0d BRESP %0d", test_name, b_wait,
                     op_mem[b_wait][175:160], b_accept_edge - base, accept_edge - base, axi_bresp);
        end
        if (expected != RESP_DROPPED && int'(axi_bresp) != expected) begin
            fail($sformatf("transfer %0d to 0x%04h: BRESP %0d, expected %0d", b_wait,
                           op_mem[b_wait][175:160], axi_bresp, expected));
        end
        op_bresp[b_wait] = axi_bresp;
        op_done[b_wait] = 1'b1;
        b_wait = -1;
    endfunction

    function automatic void finish_read();
        int expected;
        logic [31:0] mask;
        expected = op_resp(r_wait);
        mask = op_mem[r_wait][127:96];
        if (expected != RESP_DROPPED && int'(axi_rresp) != expected) begin
            fail($sformatf("transfer %0d from 0x%04h: RRESP %0d, expected %0d", r_wait,
                           op_mem[r_wait][175:160], axi_rresp, expected));
        end else if (expected != RESP_DROPPED && ((axi_rdata ^ op_mem[r_wait][159:128]) & mask) != 0) begin
            fail($sformatf("transfer %0d from 0x%04h: read 0x%08h, expected 0x%08h under mask 0x%08h",
                           r_wait, op_mem[r_wait][175:160], axi_rdata, op_mem[r_wait][159:128], mask));
        end else if (expected != RESP_DROPPED && op_link(r_wait) != NO_LINK &&
                     axi_rdata[5] != (op_bresp[op_link(r_wait)] == 2'(RESP_SLVERR))) begin
            // ERROR.CORE must agree with the response of the write that the core reset met
            fail($sformatf("transfer %0d: ERROR.CORE is %0d, but transfer %0d was answered %0d",
                           r_wait, axi_rdata[5], op_link(r_wait), op_bresp[op_link(r_wait)]));
        end
        last_rdata = axi_rdata;
        op_done[r_wait] = 1'b1;
        r_wait = -1;
    endfunction

    // Judge the handshakes of the coming clk_cfg edge
    function automatic void sample_master();
        int edge_next;
        bit blocked;
        bit write_taken;
        bit read_taken;
        edge_next = edge_index + 1;
        blocked = !core_rst_n || core_hold > 0 || !cfg_rst_n || cfg_hold > 0;
        core_hold = !core_rst_n ? 2 : (core_hold > 0 ? core_hold - 1 : 0);
        cfg_hold = !cfg_rst_n ? 2 : (cfg_hold > 0 ? cfg_hold - 1 : 0);
        write_taken = axi_awvalid && axi_awready && axi_wvalid && axi_wready;
        read_taken = axi_arvalid && axi_arready;

        if (checks_on && blocked && write_taken) begin
            fail("write accepted while a reset holds the slave");
        end
        if (checks_on && blocked && read_taken) begin
            fail("read accepted while a reset holds the slave");
        end
        if (checks_on && axi_awvalid && axi_wvalid && (axi_awready != axi_wready)) begin
            fail("AWREADY and WREADY differ");
        end
        if (checks_on && axi_awready && awready_before) begin
            fail("AWREADY high for a second clk_cfg cycle");
        end
        if (checks_on && axi_arready && arready_before) begin
            fail("ARREADY high for a second clk_cfg cycle");
        end
        awready_before = axi_awready;
        arready_before = axi_arready;

        // Write response
        if (axi_bvalid && checks_on) begin
            if (b_wait < 0) begin
                fail("BVALID with no write outstanding");
            end else begin
                if (b_held > 0 && axi_bresp != b_last) begin
                    fail("BRESP changed while BVALID was held");
                end
                b_last = axi_bresp;
                if (axi_bready) begin
                    finish_write(edge_next);
                end else begin
                    b_held++;
                end
            end
        end else if (b_wait >= 0 && b_held > 0 && cfg_rst_n) begin
            fail("BVALID fell before BREADY");
        end

        // Write acceptance
        if (write_taken && checks_on) begin
            if (write_offer < 0) begin
                if (!noise) begin
                    fail("write accepted with none offered");
                end
            end else begin
                if (op_calibrate(write_offer)) begin
                    write_latency = (edge_next - write_offer_edge) / 2;
                end
                if (op_mode(write_offer) == MODE_AT && edge_next - base != op_cycle(write_offer)) begin
                    fail($sformatf("transfer %0d accepted at %0d, planned %0d", write_offer,
                                   edge_next - base, op_cycle(write_offer)));
                end
                if (op_mode(write_offer) == MODE_OFFER &&
                    (edge_next - base <= op_low(write_offer) ||
                     edge_next - base > op_high(write_offer) + 2 * write_latency)) begin
                    fail($sformatf("transfer %0d after a reset accepted at %0d, allowed after %0d up to %0d",
                                   write_offer, edge_next - base, op_low(write_offer),
                                   op_high(write_offer) + 2 * write_latency));
                end
                if (b_wait >= 0) begin
                    fail($sformatf("transfer %0d accepted before the response of %0d was taken", write_offer, b_wait));
                    op_done[b_wait] = 1'b1;
                end
                b_wait = write_offer;
                b_accept_edge = edge_next;
                b_rise_edge = -1;
                b_held = 0;
                write_offer = -1;
            end
        end

        // Read data
        if (axi_rvalid && checks_on) begin
            if (r_wait < 0) begin
                fail("RVALID with no read outstanding");
            end else begin
                if (r_held > 0 && {axi_rresp, axi_rdata} != r_last) begin
                    fail("RDATA or RRESP changed while RVALID was held");
                end
                r_last = {axi_rresp, axi_rdata};
                if (axi_rready) begin
                    finish_read();
                end else begin
                    r_held++;
                end
            end
        end else if (r_wait >= 0 && r_held > 0 && cfg_rst_n) begin
            fail("RVALID fell before RREADY");
        end

        // Read acceptance
        if (read_taken && checks_on) begin
            if (read_offer < 0) begin
                if (!noise) begin
                    fail("read accepted with none offered");
                end
            end else begin
                if (op_calibrate(read_offer)) begin
                    read_latency = (edge_next - read_offer_edge) / 2;
                end
                if (op_mode(read_offer) == MODE_AT && edge_next - base != op_cycle(read_offer)) begin
                    fail($sformatf("transfer %0d accepted at %0d, planned %0d", read_offer,
                                   edge_next - base, op_cycle(read_offer)));
                end
                if (op_mode(read_offer) == MODE_OFFER &&
                    (edge_next - base <= op_low(read_offer) ||
                     edge_next - base > op_high(read_offer) + 2 * read_latency)) begin
                    fail($sformatf("transfer %0d after a reset accepted at %0d, allowed after %0d up to %0d",
                                   read_offer, edge_next - base, op_low(read_offer),
                                   op_high(read_offer) + 2 * read_latency));
                end
                r_wait = read_offer;
                r_held = 0;
                read_offer = -1;
            end
        end
    endfunction

    // Check the outputs after an edge
    function automatic void sample_outputs();
        int cycle;
        logic [591:0] seen;
        logic [591:0] wanted;
        cycle = edge_index - base;
        seen = {dac_bin, dac_sel};

        // Hold the ports while the configuration reset is asserted
        if (!cfg_rst_n && (axi_awready || axi_wready || axi_arready || axi_bvalid || axi_rvalid)) begin
            fail("an AXI ready or valid output is high during the configuration reset");
        end
        if (!cfg_rst_n) begin
            if (b_wait >= 0) begin
                if (op_resp(b_wait) != RESP_DROPPED) begin
                    fail($sformatf("transfer %0d dropped by the configuration reset", b_wait));
                end
                op_done[b_wait] = 1'b1;
                b_wait = -1;
            end
            if (r_wait >= 0) begin
                if (op_resp(r_wait) != RESP_DROPPED) begin
                    fail($sformatf("transfer %0d dropped by the configuration reset", r_wait));
                end
                op_done[r_wait] = 1'b1;
                r_wait = -1;
            end
        end
        if (axi_bvalid && b_wait >= 0 && b_rise_edge < 0) begin
            b_rise_edge = edge_index;
        end

        // Compare with the model
        if (!in_case) begin
            wanted = {80'b0, {8{64'hFFFFFFFF_00000000}}};
            if (reset_seen && seen !== wanted) begin
                fail($sformatf("outputs are not the mute word for P = 0 after reset: dac_sel[63:0] 0x%016h dac_bin[9:0] %0d",
                               dac_sel[63:0], dac_bin[9:0]));
            end
            if (!core_rst_n) begin
                reset_seen = 1'b1;
            end
            return;
        end
        if (cycle < 0 || cycle >= stim_count) begin
            return;
        end
        wanted = expected_word(expected_mem[cycle]);
        if (expected_mem[cycle][184]) begin
            for (int lane = 0; lane < 8; lane++) begin
                if (seen[64*lane +: 64] !== wanted[64*lane +: 64] ||
                    seen[512+10*lane +: 10] !== wanted[512+10*lane +: 10]) begin
                    fail($sformatf("lane %0d: dac_sel 0x%016h dac_bin %0d, expected 0x%016h %0d", lane,
                                   seen[64*lane +: 64], seen[512+10*lane +: 10],
                                   wanted[64*lane +: 64], wanted[512+10*lane +: 10]));
                end
            end
        end

        // Measure throughput and latency
        if (cycle >= int'(info_mem[5]) && cycle < int'(info_mem[6])) begin
            load_cycles++;
            if (expected_mem[cycle][184] && seen === wanted) begin
                load_matched++;
            end
        end
        if (cycle == int'(info_mem[4]) - 1) begin
            held_word = seen;
        end
        if (latency < 0 && info_mem[4] != '1 && cycle >= int'(info_mem[4]) && seen !== held_word) begin
            latency = cycle + 1 - int'(info_mem[4]);
        end
    endfunction

    // Mark the power windows
    function automatic void mark_edge();
        int cycle;
        cycle = edge_index - base;
        if (!in_case || cycle < 0) begin
            return;
        end
        if (cycle == int'(info_mem[5])) load_start_ns = $realtime;
        if (cycle == int'(info_mem[6])) load_end_ns = $realtime;
        if (cycle == int'(info_mem[7])) mute_start_ns = $realtime;
        if (cycle == int'(info_mem[8])) mute_end_ns = $realtime;
    endfunction

    // One clk_core cycle, or one clk_scan cycle with clk_core and clk_cfg held low
    task automatic run_cycle();
        bit from_scan;
        from_scan = scan_clock_next;
        edge_index++;
        if (from_scan) begin
            if (!scan_mode) begin
                fail("a clk_scan edge outside scan mode");
            end
            clk_scan = 1'b1;
        end else begin
            clk_core = 1'b1;
            clk_cfg = edge_index % 2 == 0;
        end
        mark_edge();
        #(from_scan ? scan_drive_ns : drive_ns);
        drive_inputs();
        #(from_scan ? scan_fall_ns : fall_ns);
        clk_core = 1'b0;
        clk_scan = 1'b0;

        // Switch scan_mode while clk_core, clk_cfg and clk_scan are all low, so that neither tree sees an edge
        if (from_scan || edge_index % 2 == 1) begin
            if (scan_next != scan_mode) begin
                $display("[%s] cycle %0d: scan_mode %0d", test_name, edge_index + 1 - base, scan_next);
            end
            scan_mode = scan_next;
        end else if (scan_next != scan_mode) begin
            fail("scan mode must start and end while clk_cfg is low");
        end
        #(from_scan ? scan_sample_ns : sample_ns);
        sample_outputs();
        if (edge_index % 2 == 1) begin
            sample_master();
        end else begin
            core_hold = !core_rst_n ? 2 : (core_hold > 0 ? core_hold - 1 : 0);
        end
        #(from_scan ? scan_rest_ns : rest_ns);
    endtask

    // Load the files of one case
    task automatic load_case();
        string folder;
        string variant;
        int handle;
        folder = {cases_root, test_name};
        variant = $sformatf("%s/t%0d", folder, design_terms);
        handle = $fopen({variant, "/info.hex"}, "r");
        if (handle != 0) begin
            $fclose(handle);
            folder = variant;
        end
        handle = $fopen({folder, "/info.hex"}, "r");
        if (handle == 0) begin
            $display("BENCH FAIL %s: no case in %s", test_name, folder);
            $finish;
            forever #1;
        end
        $fclose(handle);
        for (int i = 0; i < MAX_CYCLES; i++) begin
            stim_mem[i] = STIM_IDLE;
            expected_mem[i] = '1;
        end
        $readmemh({folder, "/info.hex"}, info_mem);
        $readmemh({folder, "/stim.hex"}, stim_mem);
        $readmemh({folder, "/expect.hex"}, expected_mem);
        $readmemh({folder, "/ops.hex"}, op_mem);

        // Repeat the expected outputs over the lines the file leaves out
        for (int i = 1; i < MAX_CYCLES; i++) begin
            if (expected_mem[i] == '1) begin
                expected_mem[i] = expected_mem[i-1];
            end
        end
        stim_count = int'(info_mem[0]);
        op_count = int'(info_mem[1]);
        random_start = info_mem[2][0];
        $display("[%s] case %s: %0d cycles, %0d transfers", test_name, folder, stim_count, op_count);
    endtask

    // Preamble transfers: calibrate the latencies and read INFO
    task automatic preamble();
        op_mem[0] = '0;
        op_mem[0][250] = 1'b1;
        op_mem[0][239:224] = 16'd28;
        op_mem[0][191:176] = 16'hFFFF;
        op_mem[0][159:128] = 32'h1;
        op_mem[0][91:88] = 4'hF;
        op_mem[0][71:56] = 16'(NO_LINK);
        op_mem[1] = '0;
        op_mem[1][250:248] = 3'b101;
        op_mem[1][239:224] = 16'd28;
        op_mem[1][191:176] = 16'd0;
        op_mem[1][175:160] = 16'h0008;
        op_mem[1][159:128] = 32'h4450_0000;
        op_mem[1][127:96] = 32'hFFFF_0000;
        op_mem[1][71:56] = 16'(NO_LINK);
        op_count = 2;
        for (int i = 0; i < MAX_OPS; i++) begin
            op_started[i] = 1'b0;
            op_done[i] = 1'b0;
            op_bresp[i] = '0;
        end

        if (random_start) begin
            $display("[%s] preamble: random start, minimum-length reset, latency calibration", test_name);
        end else begin
            $display("[%s] preamble: reset, latency calibration", test_name);
        end
        while (!(op_done[0] && op_done[1])) begin
            checks_on = edge_index >= 10;
            if (random_start && edge_index < 12) begin
                checks_on = 1'b0;
            end
            run_cycle();
            if (edge_index > 200) begin
                $display("BENCH FAIL %s: preamble transfers did not complete", test_name);
                $finish;
                forever #1;
            end
        end
        design_terms = int'(last_rdata[1:0]);
        $display("[%s] INFO 0x%08h, TERMS %0d, write latency %0d, read latency %0d clk_cfg cycles",
                 test_name, last_rdata, design_terms, write_latency, read_latency);
        if (design_terms < 1 || design_terms > 3) begin
            fail("INFO.TERMS out of range");
        end
    endtask

    initial begin
        int period_ps;
        int random_case;
        void'($value$plusargs("test=%s", test_name));
        void'($value$plusargs("cases=%s", cases_root));
        verbose = $test$plusargs("verbose");
        void'($value$plusargs("period_ns=%f", period_ns));
        period_ps = int'(period_ns * 1000.0 + 0.5);
        drive_ns = (period_ps / 4) / 1000.0;
        fall_ns = (period_ps / 2 - period_ps / 4) / 1000.0;
        sample_ns = ((period_ps * 9) / 10 - period_ps / 2) / 1000.0;
        rest_ns = (period_ps - (period_ps * 9) / 10) / 1000.0;
        scan_drive_ns = (SCAN_PERIOD_PS / 4) / 1000.0;
        scan_fall_ns = (SCAN_PERIOD_PS / 2 - SCAN_PERIOD_PS / 4) / 1000.0;
        scan_sample_ns = ((SCAN_PERIOD_PS * 9) / 10 - SCAN_PERIOD_PS / 2) / 1000.0;
        scan_rest_ns = (SCAN_PERIOD_PS - (SCAN_PERIOD_PS * 9) / 10) / 1000.0;
        $display("[%s] clk_core period %0d ps, clk_cfg period %0d ps", test_name, period_ps, 2 * period_ps);

        // Read the case header first for its start mode
        random_case = 0;
        begin
            string folder;
            int handle;
            folder = {cases_root, test_name, "/info.hex"};
            handle = $fopen(folder, "r");
            if (handle != 0) begin
                $fclose(handle);
                $readmemh(folder, info_mem);
                random_case = int'(info_mem[2][0]);
            end
        end
        random_start = random_case != 0;

        // Reset, calibrate and load the case
        #(period_ps / 2000.0);
        preamble();
        load_case();
        while (write_offer >= 0 || read_offer >= 0 || b_wait >= 0 || r_wait >= 0) begin
            run_cycle();
        end
        for (int i = 0; i < MAX_OPS; i++) begin
            op_started[i] = 1'b0;
            op_done[i] = 1'b0;
        end
        next_op = 0;
        base = edge_index + 2 + (edge_index % 2 == 0 ? 0 : 1);
        in_case = 1'b1;
        checks_on = 1'b1;
        if (info_mem[3] != design_terms) begin
            fail($sformatf("the case was generated for TERMS = %0d, INFO.TERMS is %0d", info_mem[3], design_terms));
        end

        // Play the case
        while (edge_index - base < stim_count) begin
            run_cycle();
            if ((edge_index - base) % 500 == 0 && edge_index >= base) begin
                $display("[%s] cycle %0d of %0d, failures %0d", test_name, edge_index - base, stim_count, errors);
            end
        end

        // Every transfer must have completed
        for (int i = 0; i < op_count; i++) begin
            if (!op_done[i]) begin
                fail($sformatf("transfer %0d to 0x%04h never completed", i, op_mem[i][175:160]));
            end
        end

        // Figures
        if (latency >= 0) begin
            $display("FIGURE latency_cycles %0d", latency);
        end
        if (load_cycles > 0) begin
            if ((8 * load_matched) % load_cycles == 0) begin
                $display("FIGURE samples_per_cycle %0d", 8 * load_matched / load_cycles);
            end else begin
                $display("FIGURE samples_per_cycle %0.3f", 8.0 * load_matched / load_cycles);
            end
            $display("FIGURE load_start_ns %0.1f", load_start_ns);
            $display("FIGURE load_end_ns %0.1f", load_end_ns);
        end
        if (mute_start_ns >= 0.0) begin
            $display("FIGURE mute_start_ns %0.1f", mute_start_ns);
            $display("FIGURE mute_end_ns %0.1f", mute_end_ns);
        end
        if (errors == 0) begin
            $display("BENCH PASS");
        end else begin
            $display("BENCH FAIL %s: %0d failures", test_name, errors);
        end
        $finish;
    end

    // Watchdog
    initial begin
        #(20000.0 * 2.0);
        $display("BENCH FAIL %s: watchdog at %0t", test_name, $realtime);
        $finish;
    end

endmodule
