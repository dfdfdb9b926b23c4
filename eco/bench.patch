diff --git a/model/wdf_engine.py b/model/wdf_engine.py
index a28c684..11df216 100644
--- a/model/wdf_engine.py
+++ b/model/wdf_engine.py
@@ -13,6 +13,7 @@ STATUS = 0x0008
 ERROR = 0x000C
 TOL = 0x0010
 PROGRAM = 0x0014
+REVISION = 0x0018
 NONCONV0 = 0x0020
 NONCONV1 = 0x0024
 NL_GRID = 0x0040
@@ -28,6 +29,10 @@ WARM_END = 0xA800
 
 LONG_FRAME = 1
 SHORT_FRAME = 2
+NONFINITE = 4
+ERROR_BITS = LONG_FRAME | SHORT_FRAME | NONFINITE
+
+RELEASE = 1
 
 CHAN_MASK = (1 << 29) - 1
 NL_GRID_MASK = (1 << 24) - 1
@@ -41,6 +46,11 @@ def signed(value, bits):
     return value - (1 << bits) if value >> (bits - 1) else value
 
 
+def guard(word):
+    # an infinite or NaN probe leaves the egress port as +0
+    return 0 if (word >> 23) & 0xFF == 0xFF else word
+
+
 def chan_fields(value):
     return {
         "active": value & 1,
@@ -263,6 +273,8 @@ class Engine:
             return self.tol, False
         if address == PROGRAM:
             return self.program_length, False
+        if address == REVISION:
+            return RELEASE, False
         if address == NONCONV0:
             return self.nonconv & 0xFFFFFFFF, False
         if address == NONCONV1:
@@ -282,12 +294,12 @@ class Engine:
         data &= 0xFFFFFFFF
         if self.in_reset or address & 3 or not 0 <= address <= 0xFFFF:
             return True
-        if address in (ID, STATUS, PROGRAM):
+        if address in (ID, STATUS, PROGRAM, REVISION):
             return False
         if address == CTRL:
             self.run = data & 1
         elif address == ERROR:
-            self.error &= ~data & 3
+            self.error &= ~data & ERROR_BITS
         elif address == TOL:
             self.tol = data
         elif address == NONCONV0:
@@ -355,7 +367,11 @@ class Engine:
                 self.memory, regs, self.chan[sample.channel], sample.channel, sample.e0, sample.e1)
             if nonconv:
                 self.nonconv |= 1 << sample.channel
-            beat = ((probe1 & 0xFFFFFFFF) << 32 | (probe0 & 0xFFFFFFFF), sample.frame)
+            probes = [probe0 & 0xFFFFFFFF, probe1 & 0xFFFFFFFF]
+            guarded = [guard(probe) for probe in probes]
+            if guarded != probes:
+                self.error |= NONFINITE
+            beat = (guarded[1] << 32 | guarded[0], sample.frame)
             self.egress.append(beat)
             self.egress_queue.append(beat)
             results.append((sample, beat, bool(nonconv)))
diff --git a/tb/wdf_engine_tb.sv b/tb/wdf_engine_tb.sv
index 0ffe839..129e8d3 100644
--- a/tb/wdf_engine_tb.sv
+++ b/tb/wdf_engine_tb.sv
@@ -46,6 +46,7 @@ module wdf_engine_tb;
   localparam logic [15:0] ERROR_REG = 16'h000C;
   localparam logic [15:0] TOL_REG = 16'h0010;
   localparam logic [15:0] PROGRAM_REG = 16'h0014;
+  localparam logic [15:0] REVISION_REG = 16'h0018;
   localparam logic [15:0] NONCONV0_REG = 16'h0020;
   localparam logic [15:0] NONCONV1_REG = 16'h0024;
   localparam logic [15:0] CHAN_REG = 16'h0100;
@@ -55,6 +56,7 @@ module wdf_engine_tb;
   localparam logic [15:0] WARM_WINDOW = 16'hA000;
   localparam logic [31:0] ID_BASE = 32'h5744_0000;
   localparam logic [31:0] STATUS_IDLE_MASK = 32'h00FF_FF01;
+  localparam logic [31:0] NONFINITE = 32'h0000_0004;
 
   typedef enum int {
     RESET_NONE,
@@ -1697,6 +1699,160 @@ module wdf_engine_tb;
     $display("launch spacings up to T + %0d:%s", lanes + 4, spacings);
   endtask
 
+  // Accesses aimed at the egress write of a lone beat. The scenario nonfinite leaves channel 63
+  // alone and active with a NaN in its state row, so each of its beats leaves as zeros and sets
+  // NONCONV1 bit 31 and ERROR.NONFINITE on the edge that writes it into the egress queue. That
+  // edge comes EGRESS_WRITE_TO_PORT edges before the beat moves at the port, and a register
+  // access takes effect on the fifth core_clk edge after the apb_clk edge that ends its setup
+  // phase. The beat is offered so that its write edge lies `offset` edges before that of the
+  // access, and the access's read data is returned.
+  localparam int EGRESS_WRITE_TO_PORT = 3;
+  localparam int SETUP_TO_REGISTER = 5;
+
+  task automatic aimed_access(input bit write, input logic [15:0] address, input logic [31:0] data,
+                              input int offset, input string what, output logic [31:0] rdata);
+    real setup_edge;
+    real steps;
+    int lead;
+    int beat;
+    longint access_edge;
+    longint accept;
+    bit error;
+    bit done;
+
+    // an apb_clk edge far enough ahead and clear of the core_clk edges around it, counted from
+    // a falling core_clk edge, where the edge count and time stand still
+    @(posedge apb_clk);
+    @(negedge core_clk);
+    lead = int'($ceil(real'(LONE_LATENCY + 20) * core_period_ns / APB_PERIOD_NS));
+    forever begin
+      setup_edge = apb_edge_at + real'(lead) * APB_PERIOD_NS;
+      steps = (setup_edge - core_edge_at) / core_period_ns;
+      if (steps - $floor(steps) > 0.05 && steps - $floor(steps) < 0.95) begin
+        break;
+      end
+      lead = lead + 1;
+    end
+    access_edge = core_cycle + longint'($floor(steps)) + longint'(SETUP_TO_REGISTER - 1);
+    accept = access_edge - longint'(offset) - longint'(LONE_LATENCY - EGRESS_WRITE_TO_PORT);
+
+    // the beat, offered on the edge before the one that takes it
+    beat = in_limit;
+    beats[beat] = {32'd0, 4'h1, 32'($urandom), 32'($urandom)};
+    expected[beat] = {4'h1, 64'd0};
+    beat_base[beat] = accept - 1;
+    in_limit = beat + 1;
+    egress_total = beat + 1;
+
+    while ($realtime < setup_edge - APB_PERIOD_NS - 0.001) begin
+      @(posedge apb_clk);
+    end
+    #1.0;
+    apb_transfer(write, address, data, rdata, error, done);
+    if (!done || error) begin
+      fail($sformatf("%s: aimed %s of %h ended with pslverr %b", what, write ? "write" : "read", address,
+                     error));
+    end
+    wait_egress(beat + 1);
+    if (in_accept_cycle[beat] != accept || egress_cycle[beat] - accept != longint'(LONE_LATENCY)) begin
+      fail($sformatf("%s: beat taken on edge %0d and delivered on %0d, aimed at %0d and %0d", what,
+                     in_accept_cycle[beat], egress_cycle[beat], accept, accept + LONE_LATENCY));
+    end
+  endtask
+
+  task automatic nonfinite_meetings();
+    string what;
+    string name;
+    string moment;
+    logic [15:0] address;
+    logic [31:0] flag;
+    logic [31:0] rdata;
+    int offset;
+
+    start_traffic_state();
+    egress_total = 0;
+
+    // A read on the edge that writes the beat still sees both flags low, and one an edge later
+    // sees both high.
+    for (int index = 0; index < 4; index++) begin
+      address = index < 2 ? ERROR_REG : NONCONV1_REG;
+      flag = index < 2 ? NONFINITE : 32'h8000_0000;
+      offset = index % 2;
+      name = index < 2 ? "ERROR" : "NONCONV1";
+      moment = offset == 1 ? "after" : "of";
+      what = $sformatf("%s read on the edge %s a replaced beat's egress write", name, moment);
+      apb_write_check(address, flag, 1'b0, what);
+      aimed_access(1'b0, address, 32'h0, offset, what, rdata);
+      if (rdata !== (offset == 1 ? flag : 32'h0)) begin
+        fail($sformatf("%s: reads %h", what, rdata));
+      end
+    end
+
+    // A write of 1 to NONFINITE an edge after the beat's egress write clears it, and one in the
+    // same cycle or the cycle before leaves it set.
+    for (offset = 1; offset >= -1; offset--) begin
+      moment = offset == 1 ? "after" : offset == 0 ? "of" : "before";
+      what = $sformatf("ERROR.NONFINITE cleared on the edge %s a replaced beat's egress write", moment);
+      aimed_access(1'b1, ERROR_REG, NONFINITE, offset, what, rdata);
+      apb_read_check(ERROR_REG, offset <= 0 ? NONFINITE : 32'h0, 32'hFFFF_FFFF, 1'b0, what);
+    end
+    stop_traffic();
+    $display("accesses aimed at %0d replaced beats", egress_count);
+  endtask
+
+  // REVISION read and written, then around a core reset, which clears ERROR.NONFINITE. An access
+  // while the core is in reset ends with pslverr, and one from the first cycle after the release
+  // may do so too.
+  task automatic revision_and_core_reset();
+    string what;
+    logic [31:0] rdata;
+    bit error;
+    bit done;
+    real asserted;
+
+    what = "REVISION";
+    apb_read_check(REVISION_REG, 32'h1, 32'hFFFF_FFFF, 1'b0, what);
+    apb_write_check(REVISION_REG, $urandom, 1'b0, what);
+    apb_read_check(REVISION_REG, 32'h1, 32'hFFFF_FFFF, 1'b0, {what, " after a write"});
+    apb_read_check(ERROR_REG, NONFINITE, 32'hFFFF_FFFF, 1'b0, {what, ", ERROR before the core reset"});
+
+    @(posedge apb_clk);
+    #(random_ns(0.0, APB_PERIOD_NS));
+    asserted = $realtime;
+    fork
+      pulse_core_reset(RESET_NS);
+      begin
+        while ($realtime < asserted + 3.0 * APB_PERIOD_NS) begin
+          @(posedge apb_clk);
+        end
+        apb_read_check(REVISION_REG, 32'h0, 32'h0, 1'b1, {what, " read during the core reset"});
+        if ($realtime >= core_release_at && core_release_at > asserted) begin
+          fail($sformatf("%s: read during the core reset ended after the release", what));
+        end
+      end
+    join
+
+    // first cycle after the release
+    apb_transfer(1'b0, REVISION_REG, 32'h0, rdata, error, done);
+    if (!done || request_start >= core_release_at + APB_PERIOD_NS || (!error && rdata !== 32'h1)) begin
+      fail($sformatf("%s: read from %0.1f ns after the core reset gave %h with pslverr %b", what,
+                     request_start - core_release_at, rdata, error));
+    end
+    if (error) begin
+      $display("REVISION read from %0.1f ns after the core reset ended with pslverr",
+               request_start - core_release_at);
+    end else begin
+      $display("REVISION read from %0.1f ns after the core reset reads %h", request_start - core_release_at,
+               rdata);
+    end
+    apb_read_settled(ERROR_REG, rdata);
+    if (rdata !== 32'h0) begin
+      fail($sformatf("%s: ERROR reads %h after the core reset", what, rdata));
+    end
+    apb_read_check(NONCONV1_REG, 32'h0, 32'hFFFF_FFFF, 1'b0, {what, ", NONCONV1 after the core reset"});
+    apb_read_check(REVISION_REG, 32'h1, 32'hFFFF_FFFF, 1'b0, {what, " after the core reset"});
+  endtask
+
   string plan_scenario [3];
   reset_kind_t plan_reset [3][2];
   int plan_send [3][2];
@@ -1733,7 +1889,10 @@ module wdf_engine_tb;
       "frames": plan_scenario[0] = "frames";
       "paced_throughput": plan_scenario[0] = "paced_throughput";
       "paced32": plan_scenario[0] = "rate96k32";
-      "edges": plan_scenario[0] = "edges";
+      "edges": begin
+        plan_length = 2;
+        plan_scenario = '{"edges", "nonfinite", ""};
+      end
       "circuits": begin
         plan_length = 2;
         plan_scenario = '{"circuits", "specials", ""};
@@ -1780,6 +1939,10 @@ module wdf_engine_tb;
       end
       "single": check_single();
       "frames": check_launch_spacing();
+      "edges": begin
+        nonfinite_meetings();
+        revision_and_core_reset();
+      end
       default: ;
     endcase
 
diff --git a/tests/cases/gen_vectors.py b/tests/cases/gen_vectors.py
index 2439c55..63e6fa3 100755
--- a/tests/cases/gen_vectors.py
+++ b/tests/cases/gen_vectors.py
@@ -19,9 +19,9 @@ from model import wdf_engine as engine_model  # noqa: E402
 from model import wdf_lane  # noqa: E402
 from model import wdf_program  # noqa: E402
 from model.wdf_engine import (  # noqa: E402
-    CHAN, CTRL, ERROR, ID, NL_COUPLE, NL_GRID, NONCONV0, NONCONV1, PROGRAM, STATUS, TOL, Engine,
-    Memory, ReadyPattern, adaptor_location, chan_value, coef_address, estimate, sample_cycles,
-    state_address, table_address, warm_address)
+    CHAN, CTRL, ERROR, ID, NL_COUPLE, NL_GRID, NONCONV0, NONCONV1, PROGRAM, REVISION, STATUS, TOL,
+    Engine, Memory, ReadyPattern, adaptor_location, chan_value, coef_address, estimate,
+    sample_cycles, state_address, table_address, warm_address)
 
 GENERATOR = "tests/cases/gen_vectors.py"
 
@@ -83,7 +83,13 @@ KIND_SOURCE1 = 4
 PARALLEL = 8
 
 
+class Word(int):
+    """A binary32 word given by its bits, for NaNs that a float cannot carry."""
+
+
 def f32(value):
+    if isinstance(value, Word):
+        return int(value)
     return fp32.from_float(value)
 
 
@@ -1186,7 +1192,7 @@ def scenario_frames(builder):
     builder.write(CHAN + 4 * 6, 0)
 
     # unmapped and unaligned accesses, each after one that ends without error
-    for address in (0x0018, 0x0028, 0x0060, 0x0200, 0x1FFC, 0xA800, 0xFFFC, 0x0006):
+    for address in (0x0018, 0x001C, 0x0028, 0x0060, 0x0200, 0x1FFC, 0xA800, 0xFFFC, 0x0006):
         builder.read(ID)
         builder.read(address)
     for address in (0x0030, 0x0102, 0x2002):
@@ -1554,6 +1560,150 @@ def scenario_edges(builder):
     final_reads(builder, [8, 47, 50, 60, 20, 24, 26, 28])
 
 
+def raw_probes(builder, beats):
+    # The probe words of the lanes in the next pass, before the egress guard, as (channel, probe 0,
+    # probe 1) in egress order.
+    trial = copy.deepcopy(builder.engine)
+    probes = []
+
+    def run_sample(memory, regs, chan, channel, e0, e1):
+        data, nonconv = wdf_lane.Lane(memory, regs, chan, channel, e0, e1).run()
+        probes.append((channel, data & FULL, data >> 32))
+        return data & FULL, data >> 32, nonconv
+
+    trial.run_sample = run_sample
+    for _, frame, e0, e1 in beats:
+        trial.accept(f32(e1) << 32 | f32(e0), frame)
+    trial.advance()
+    return probes
+
+
+def nonfinite_word(word):
+    return (word >> 23) & 0xFF == 0xFF
+
+
+def scenario_nonfinite(builder):
+    # Infinite and NaN probe words, which leave the egress port as +0 and set ERROR.NONFINITE,
+    # beside finite words at the ends of the range, which pass unchanged.
+    builder.physical = False
+    standard_start(builder)
+    builder.read(REVISION)
+    builder.write(REVISION, FULL)
+    builder.read(REVISION)
+    builder.devices_setup({0: Conductance()}, {})
+
+    # A source alone on root port 5 has b = a there. With a parallel adaptor, port 5 reads the
+    # excitation exactly, while the element voltage e + (2 e - e) overflows beyond the largest
+    # finite value. With a series one, an excitation of -0 gives -0 on the element. The
+    # conductance on port 0 sits alone on a node of its own, and a NaN in the state row of the
+    # capacitor on port 5 reaches it through the zeros of the root matrix, so its voltages stay
+    # NaN and it never converges. Every channel uses this one root matrix.
+    def alone(kind, probes, parallel=True):
+        return Circuit("source alone on its node", {5: (1, 0)},
+                       {5: [Slot(Element(kind, 1000.0), parallel=parallel)]}, set(), probes=probes)
+
+    stuck = Circuit("conductance beside a capacitor and a source", {0: (1, 0), 5: (2, 0)},
+                    {5: [Slot(capacitor(10e-9)), Slot(source0(1000.0))]}, {0}, probes=(0, PROBE_SLOT + 5))
+    layout = {
+        "stuck": ([61, 62, 63], stuck, 1),
+        "first": ([0, 1, 2], alone(KIND_SOURCE0, (5, PROBE_SLOT + 5)), 0),
+        "second": ([3, 4, 5], alone(KIND_SOURCE1, (PROBE_SLOT + 5, 5)), 0),
+        "zeros": ([6, 7, 8], alone(KIND_SOURCE1, (PROBE_SLOT + 5, PROBE_SLOT + 5), parallel=False), 0),
+    }
+    for channels, circuit, adaptor_set in layout.values():
+        for channel in channels:
+            builder.circuit(channel, circuit, 0, adaptor_set)
+    for channel, nan in zip(layout["stuck"][0], (0x7FC00001, 0xFF800001, 0x7FFFFFFF)):
+        builder.write(state_address(channel, 5), nan)
+    layout["largest"] = ([0, 1, 2], alone(KIND_SOURCE0, (5, 5)), 0)
+
+    def activate(*names):
+        for channel in builder.engine.active_channels():
+            builder.write(CHAN + 4 * channel, 0)
+        channels = []
+        for name in names:
+            group, circuit, adaptor_set = layout[name]
+            for channel in group:
+                builder.write(CHAN + 4 * channel, circuit.chan(0, adaptor_set))
+            channels += group
+        return channels
+
+    largest = fp32.to_float(fp32.MAX_FINITE)
+    top = 1.5 * 2.0 ** 127
+    beats_seen = []
+    builder.write(CTRL, 1)
+
+    # finite words only: the largest of both signs, the top binade and -0
+    channels = activate("largest", "zeros")
+    finite = {0: largest, 1: -largest, 2: -top}
+    beats = frames_of(channels, 1, lambda channel, frame: (finite.get(channel, 1.0), -0.0))
+    beats_seen += raw_probes(builder, beats)
+    builder.send(beats)
+    builder.read(ERROR)
+
+    # Excitations of every kind on every lane, e0 on the first group and e1 on the second. The
+    # second frame is cut short and the third has a beat too many, so that SHORT_FRAME and
+    # LONG_FRAME are set beside NONFINITE.
+    specials = [largest, math.inf, Word(0x7FC00000), -largest, -math.inf, Word(0x7F800001),
+                top, Word(0xFFC00000), -0.0]
+    channels = activate("first", "second")
+
+    def excitation(channel, frame):
+        position = channel % 3
+        if channel < 3:
+            return specials[(3 * position + frame) % len(specials)], 1.0
+        return -1.0, specials[(3 * position + frame + 4) % len(specials)]
+
+    beats = frames_of(channels, 1, excitation)
+    beats += frames_of(channels[:4], 1, excitation, start=1)
+    beats += frames_of(channels, 1, excitation, start=2) + [(0, 0, 1.0, 1.0)]
+    beats_seen += raw_probes(builder, beats)
+    builder.send(beats)
+    builder.read(ERROR)
+    builder.write(ERROR, 4)
+    builder.read(ERROR)
+
+    # NaN states, which the lanes write back as NaN while the port voltage keeps its warm start
+    channels = activate("stuck")
+    beats = frames_of(channels, 1, sine(1.0, 3000.0))
+    beats_seen += raw_probes(builder, beats)
+    builder.send(beats)
+    builder.read(ERROR)
+    builder.write(ERROR, 3)
+    builder.read(ERROR)
+    builder.write(ERROR, 4)
+    final_reads(builder, channels)
+
+    # channel 63 alone for the bench's own samples
+    builder.write(NONCONV1, FULL)
+    for channel in channels[:-1]:
+        builder.write(CHAN + 4 * channel, 0)
+    beats = frames_of(channels[-1:], 1, sine(1.0, 3000.0), start=1)
+    beats_seen += raw_probes(builder, beats)
+    builder.send(beats)
+    builder.read(NONCONV1)
+    builder.read(ERROR)
+    builder.write(NONCONV1, FULL)
+    builder.write(ERROR, FULL)
+    builder.read(NONCONV1)
+    builder.read(ERROR)
+
+    # what the lanes gave before the guard
+    words = [word for _, first, second in beats_seen for word in (first, second)]
+    wanted = {fp32.INF, fp32.NEG_INF, fp32.NAN, fp32.MAX_FINITE, fp32.MAX_FINITE | fp32.SIGN,
+              fp32.NEG_ZERO}
+    if not wanted <= set(words):
+        builder.problems.append(f"{builder.name}: no probe word of "
+                                f"{sorted(hex(word) for word in wanted - set(words))}")
+    if not any(not nonfinite_word(word) and (word >> 23) & 0xFF == 0xFE
+               and word & fp32.MAGNITUDE != fp32.MAX_FINITE for word in words):
+        builder.problems.append(f"{builder.name}: no other probe word in the top binade")
+    for position in range(2):
+        if not any(nonfinite_word(beat[1 + position]) and not nonfinite_word(beat[2 - position])
+                   for beat in beats_seen):
+            builder.problems.append(f"{builder.name}: probe {position} is never replaced alone")
+
+
 def odd_ones(value):
     return bin(value).count("1") % 2
 
@@ -1721,6 +1871,7 @@ SCENARIOS = {
     "partial16": scenario_partial16,
     "idle": scenario_idle,
     "edges": scenario_edges,
+    "nonfinite": scenario_nonfinite,
 }
 
 
diff --git a/tests/cases/vectors/edges.apb.hex b/tests/cases/vectors/edges.apb.hex
index 46e72f5..d010bbe 100644
--- a/tests/cases/vectors/edges.apb.hex
+++ b/tests/cases/vectors/edges.apb.hex
@@ -1028,7 +1028,7 @@
 040000000000004700000000
 050000080000000000ffff01
 010000103800000000000000
-0200000c00000002ffffffff
+0200000c00000006ffffffff
 0200002007400000ffffffff
 0200002400000000ffffffff
 020000080000000000ffff01
diff --git a/tests/cases/vectors/edges.out.hex b/tests/cases/vectors/edges.out.hex
index 90d5e72..2cfa93e 100644
--- a/tests/cases/vectors/edges.out.hex
+++ b/tests/cases/vectors/edges.out.hex
@@ -2,24 +2,24 @@
 13c7f1b6ebc7f1b6e
 03c7f685bbc7f685b
 03c7faffcbc7faffc
-0ff8000007f800000
-0ff8000007f800000
-0ff8000007f800000
-07f800000ff800000
-07f800000ff800000
-07f800000ff800000
+00000000000000000
+00000000000000000
+00000000000000000
+00000000000000000
+00000000000000000
+00000000000000000
 0b7ad2ae400000000
 0b864742400000000
 0bc7feb2400000000
 13cffcd65bcffcd64
 03cfff1ecbcfff1ec
 03d3fd807bd3fd807
-07fc000007f800000
-07fc000007f800000
-07fc000007f800000
-07fc00000ff800000
-07fc00000ff800000
-07fc00000ff800000
+00000000000000000
+00000000000000000
+00000000000000000
+00000000000000000
+00000000000000000
+00000000000000000
 0bc7fac5400000000
 0bc7fe6a600000000
 0bd3fe1a000000000
diff --git a/tests/cases/vectors/frames.apb.hex b/tests/cases/vectors/frames.apb.hex
index 14d334f..7605d99 100644
--- a/tests/cases/vectors/frames.apb.hex
+++ b/tests/cases/vectors/frames.apb.hex
@@ -329,7 +329,9 @@
 010001181200080100000000
 010001180000000000000000
 0200000057440003ffffffff
-020100180000000000000000
+0200001800000001ffffffff
+0200000057440003ffffffff
+0201001c0000000000000000
 0200000057440003ffffffff
 020100280000000000000000
 0200000057440003ffffffff
diff --git a/tests/cases/vectors/manifest.txt b/tests/cases/vectors/manifest.txt
index 7cdd962..2e9f290 100644
--- a/tests/cases/vectors/manifest.txt
+++ b/tests/cases/vectors/manifest.txt
@@ -4,7 +4,7 @@
 circuits 5004 201 201 1 379624 322.7 0
 specials 1226 85 85 1 102413 378.8 0
 single 332 22 22 1 43500 1200.0 0
-frames 539 108 105 1 86358 455.5 0
+frames 541 108 105 1 86484 455.5 0
 backpressure 449 389 389 362 257147 589.7 0
 fullload 1010 192 192 1 127146 329.4 0
 paced_throughput 1008 192 192 1 128246 335.2 0
@@ -12,3 +12,4 @@ rate96k32 622 128 128 1 82400 337.2 0
 partial16 378 48 48 1 87267 1009.2 0
 idle 72 0 0 1 9284 - 0
 edges 1082 71 71 1 89985 322.7 0
+nonfinite 332 27 26 1 29803 322.7 0
diff --git a/tests/cases/vectors/nonfinite.apb.hex b/tests/cases/vectors/nonfinite.apb.hex
new file mode 100644
index 0000000..e7d3cf6
--- /dev/null
+++ b/tests/cases/vectors/nonfinite.apb.hex
@@ -0,0 +1,333 @@
+// Generated by tests/cases/gen_vectors.py (scenario nonfinite, APB script); do not edit
+0200000057440003ffffffff
+02000014000003c8ffffffff
+0200000400000000ffffffff
+010000103800000000000000
+0200001800000001ffffffff
+01000018ffffffff00000000
+0200001800000001ffffffff
+0100004000faff8000000000
+010040000000000000000000
+010040043f80000000000000
+010040080000000000000000
+010040100000000000000000
+010040143f80000000000000
+010040180000000000000000
+010040200000000000000000
+010040243f80000000000000
+010040280000000000000000
+010040300000000000000000
+010040343f80000000000000
+010040380000000000000000
+010040400000000000000000
+010040443f80000000000000
+010040480000000000000000
+010040500000000000000000
+010040543f80000000000000
+010040580000000000000000
+010040600000000000000000
+010040643f80000000000000
+010040680000000000000000
+010040700000000000000000
+010040743f80000000000000
+010040780000000000000000
+010040800000000000000000
+010040843f80000000000000
+010040880000000000000000
+010040900000000000000000
+010040943f80000000000000
+010040980000000000000000
+010040a00000000000000000
+010040a43f80000000000000
+010040a80000000000000000
+010040b00000000000000000
+010040b43f80000000000000
+010040b80000000000000000
+010040c00000000000000000
+010040c43f80000000000000
+010040c80000000000000000
+010040d00000000000000000
+010040d43f80000000000000
+010040d80000000000000000
+010040e00000000000000000
+010040e43f80000000000000
+010040e80000000000000000
+010040f00000000000000000
+010040f43f80000000000000
+010040f80000000000000000
+010048000000000000000000
+010048043f80000000000000
+010048080000000000000000
+010020003f80000000000000
+010020040000000000000000
+010020080000000000000000
+0100200c0000000000000000
+010020100000000000000000
+010020140000000000000000
+010020180000000000000000
+0100201c0000000000000000
+010020200000000000000000
+010020240000000000000000
+010020280000000000000000
+0100202c0000000000000000
+010020300000000000000000
+010020340000000000000000
+010020380000000000000000
+0100203c0000000000000000
+010020400000000000000000
+010020440000000000000000
+010020480000000000000000
+0100204c0000000000000000
+010020500000000000000000
+010020540000000000000000
+010020580000000000000000
+0100205c0000000000000000
+010020600000000000000000
+010020640000000000000000
+010020680000000000000000
+0100206c0000000000000000
+010020700000000000000000
+010020740000000000000000
+010020780000000000000000
+0100207c0000000000000000
+010020800000000000000000
+010020840000000000000000
+010020880000000000000000
+0100208c0000000000000000
+010020900000000000000000
+010020940000000000000000
+010020980000000000000000
+0100209c0000000000000000
+010020a00000000000000000
+010020a40000000000000000
+010020a80000000000000000
+010020ac0000000000000000
+010020b00000000000000000
+010020b43f80000000000000
+010020b80000000000000000
+010020bc0000000000000000
+010020c00000000000000000
+010020c40000000000000000
+010020c80000000000000000
+010020cc0000000000000000
+010020d00000000000000000
+010020d40000000000000000
+010020d80000000000000000
+010020dc0000000000000000
+010020e00000000000000000
+010020e40000000000000000
+010020e80000000000000000
+010020ec0000000000000000
+010020f00000000000000000
+010020f40000000000000000
+010020f80000000000000000
+010020fc0000000000000000
+0100509c3f28542a00000000
+010050bc3f80000000000000
+0100a7b00090000000000000
+0100a7b400b0000000000000
+0100a7b80000000000000000
+0100a7bc0000000000000000
+0100a7a00000000000000000
+0100a7a40000000000000000
+0100a7a80000000000000000
+0100a7ac0000000000000000
+01009e940000000000000000
+010001f41280084100000000
+0100a7d00090000000000000
+0100a7d400b0000000000000
+0100a7d80000000000000000
+0100a7dc0000000000000000
+0100a7c00000000000000000
+0100a7c40000000000000000
+0100a7c80000000000000000
+0100a7cc0000000000000000
+01009f140000000000000000
+010001f81280084100000000
+0100a7f00090000000000000
+0100a7f400b0000000000000
+0100a7f80000000000000000
+0100a7fc0000000000000000
+0100a7e00000000000000000
+0100a7e40000000000000000
+0100a7e80000000000000000
+0100a7ec0000000000000000
+01009f940000000000000000
+010001fc1280084100000000
+0100501c3f80000000000000
+0100a01000b0000000000000
+0100a0140000000000000000
+0100a0180000000000000000
+0100a01c0000000000000000
+0100a0000000000000000000
+0100a0040000000000000000
+0100a0080000000000000000
+0100a00c0000000000000000
+01000100128a000100000000
+0100a03000b0000000000000
+0100a0340000000000000000
+0100a0380000000000000000
+0100a03c0000000000000000
+0100a0200000000000000000
+0100a0240000000000000000
+0100a0280000000000000000
+0100a02c0000000000000000
+01000104128a000100000000
+0100a05000b0000000000000
+0100a0540000000000000000
+0100a0580000000000000000
+0100a05c0000000000000000
+0100a0400000000000000000
+0100a0440000000000000000
+0100a0480000000000000000
+0100a04c0000000000000000
+01000108128a000100000000
+0100a07000c0000000000000
+0100a0740000000000000000
+0100a0780000000000000000
+0100a07c0000000000000000
+0100a0600000000000000000
+0100a0640000000000000000
+0100a0680000000000000000
+0100a06c0000000000000000
+0100010c02ca000100000000
+0100a09000c0000000000000
+0100a0940000000000000000
+0100a0980000000000000000
+0100a09c0000000000000000
+0100a0800000000000000000
+0100a0840000000000000000
+0100a0880000000000000000
+0100a08c0000000000000000
+0100011002ca000100000000
+0100a0b000c0000000000000
+0100a0b40000000000000000
+0100a0b80000000000000000
+0100a0bc0000000000000000
+0100a0a00000000000000000
+0100a0a40000000000000000
+0100a0a80000000000000000
+0100a0ac0000000000000000
+0100011402ca000100000000
+0100a0d00040000000000000
+0100a0d40000000000000000
+0100a0d80000000000000000
+0100a0dc0000000000000000
+0100a0c00000000000000000
+0100a0c40000000000000000
+0100a0c80000000000000000
+0100a0cc0000000000000000
+0100011812ca000100000000
+0100a0f00040000000000000
+0100a0f40000000000000000
+0100a0f80000000000000000
+0100a0fc0000000000000000
+0100a0e00000000000000000
+0100a0e40000000000000000
+0100a0e80000000000000000
+0100a0ec0000000000000000
+0100011c12ca000100000000
+0100a1100040000000000000
+0100a1140000000000000000
+0100a1180000000000000000
+0100a11c0000000000000000
+0100a1000000000000000000
+0100a1040000000000000000
+0100a1080000000000000000
+0100a10c0000000000000000
+0100012012ca000100000000
+01009e947fc0000100000000
+01009f14ff80000100000000
+01009f947fffffff00000000
+010000040000000100000000
+010001000000000000000000
+010001040000000000000000
+010001080000000000000000
+0100010c0000000000000000
+010001100000000000000000
+010001140000000000000000
+010001180000000000000000
+0100011c0000000000000000
+010001200000000000000000
+010001f40000000000000000
+010001f80000000000000000
+010001fc0000000000000000
+01000100028a000100000000
+01000104028a000100000000
+01000108028a000100000000
+0100011812ca000100000000
+0100011c12ca000100000000
+0100012012ca000100000000
+030000000000000600000000
+040000000000000600000000
+050000080000000000ffff01
+0200000c00000000ffffffff
+010001000000000000000000
+010001040000000000000000
+010001080000000000000000
+010001180000000000000000
+0100011c0000000000000000
+010001200000000000000000
+01000100128a000100000000
+01000104128a000100000000
+01000108128a000100000000
+0100010c02ca000100000000
+0100011002ca000100000000
+0100011402ca000100000000
+030000000000001100000000
+040000000000001600000000
+050000080000000000ffff01
+0200000c00000007ffffffff
+0100000c0000000400000000
+0200000c00000003ffffffff
+010001000000000000000000
+010001040000000000000000
+010001080000000000000000
+0100010c0000000000000000
+010001100000000000000000
+010001140000000000000000
+010001f41280084100000000
+010001f81280084100000000
+010001fc1280084100000000
+030000000000000300000000
+040000000000001900000000
+050000080000000000ffff01
+0200000c00000007ffffffff
+0100000c0000000300000000
+0200000c00000004ffffffff
+0100000c0000000400000000
+0200000c00000000ffffffff
+0200002000000000ffffffff
+02000024e0000000ffffffff
+020000080000000000ffff01
+02009e947fc00000ffffffff
+0200a7a000000000ffffffff
+0200a7b000900000ffffffff
+0200a7b400b00000ffffffff
+0200a7b800000000ffffffff
+0200a7bc00000000ffffffff
+02009f147fc00000ffffffff
+0200a7c000000000ffffffff
+0200a7d000900000ffffffff
+0200a7d400b00000ffffffff
+0200a7d800000000ffffffff
+0200a7dc00000000ffffffff
+02009f947fc00000ffffffff
+0200a7e000000000ffffffff
+0200a7f000900000ffffffff
+0200a7f400b00000ffffffff
+0200a7f800000000ffffffff
+0200a7fc00000000ffffffff
+01000024ffffffff00000000
+010001f40000000000000000
+010001f80000000000000000
+030000000000000100000000
+040000000000001a00000000
+050000080000000000ffff01
+0200002480000000ffffffff
+0200000c00000004ffffffff
+01000024ffffffff00000000
+0100000cffffffff00000000
+0200002400000000ffffffff
+0200000c00000000ffffffff
+000000000000000000000000
diff --git a/tests/cases/vectors/nonfinite.in.hex b/tests/cases/vectors/nonfinite.in.hex
new file mode 100644
index 0000000..a43b8aa
--- /dev/null
+++ b/tests/cases/vectors/nonfinite.in.hex
@@ -0,0 +1,29 @@
+// Generated by tests/cases/gen_vectors.py (scenario nonfinite, ingress beats); do not edit
+000000001800000007f7fffff
+00000000080000000ff7fffff
+00000000080000000ff400000
+000000000800000003f800000
+000000000800000003f800000
+000000000800000003f800000
+0000000013f8000007f7fffff
+0000000003f800000ff7fffff
+0000000003f8000007f400000
+000000000ff800000bf800000
+000000000ffc00000bf800000
+0000000007f800000bf800000
+0000000013f8000007f800000
+0000000003f800000ff800000
+0000000003f800000ffc00000
+0000000007f800001bf800000
+0000000013f8000007fc00000
+0000000003f8000007f800001
+0000000003f80000080000000
+0000000007f400000bf800000
+0000000007f7fffffbf800000
+000000000ff7fffffbf800000
+0000000003f8000003f800000
+00000000100000000bf0c0c4f
+00000000000000000bf50102e
+00000000000000000bf77eafd
+00000000100000000bf7f9abf
+0000000000000000000000000
diff --git a/tests/cases/vectors/nonfinite.out.hex b/tests/cases/vectors/nonfinite.out.hex
new file mode 100644
index 0000000..969364f
--- /dev/null
+++ b/tests/cases/vectors/nonfinite.out.hex
@@ -0,0 +1,28 @@
+// Generated by tests/cases/gen_vectors.py (scenario nonfinite, expected egress beats); do not edit
+17f7fffff7f7fffff
+0ff7fffffff7fffff
+0ff400000ff400000
+08000000080000000
+08000000080000000
+08000000080000000
+1000000007f7fffff
+000000000ff7fffff
+0000000007f400000
+00000000000000000
+00000000000000000
+00000000000000000
+10000000000000000
+00000000000000000
+00000000000000000
+00000000000000000
+10000000000000000
+00000000000000000
+00000000000000000
+07f40000000000000
+07f7fffff00000000
+0ff7fffff00000000
+10000000000000000
+00000000000000000
+00000000000000000
+10000000000000000
+00000000000000000
diff --git a/tests/cases/vectors/nonfinite.ready.hex b/tests/cases/vectors/nonfinite.ready.hex
new file mode 100644
index 0000000..37e4256
--- /dev/null
+++ b/tests/cases/vectors/nonfinite.ready.hex
@@ -0,0 +1,2 @@
+// Generated by tests/cases/gen_vectors.py (scenario nonfinite, out_ready runs); do not edit
+10000000
diff --git a/tests/cases/vectors/specials.apb.hex b/tests/cases/vectors/specials.apb.hex
index 46cd3ab..992dcd9 100644
--- a/tests/cases/vectors/specials.apb.hex
+++ b/tests/cases/vectors/specials.apb.hex
@@ -660,7 +660,7 @@
 030000000000001900000000
 040000000000001900000000
 050000080000000000ffff01
-0200000c00000000ffffffff
+0200000c00000004ffffffff
 020000200000001fffffffff
 0200002400000000ffffffff
 020000080000000000ffff01
@@ -833,7 +833,7 @@
 050000080000000000ffff01
 0200002000000000ffffffff
 010000103800000000000000
-0200000c00000002ffffffff
+0200000c00000006ffffffff
 0200002000000000ffffffff
 0200002400000000ffffffff
 020000080000000000ffff01
@@ -1044,7 +1044,7 @@
 0200002000700000ffffffff
 01000020ffffffff00000000
 010000103800000000000000
-0200000c00000002ffffffff
+0200000c00000006ffffffff
 0200002000000000ffffffff
 0200002400000000ffffffff
 020000080000000000ffff01
@@ -1088,7 +1088,7 @@
 050000080000000000ffff01
 0200002000000000ffffffff
 0100004000faff8000000000
-0200000c00000002ffffffff
+0200000c00000006ffffffff
 0200002000000000ffffffff
 0200002400000000ffffffff
 020000080000000000ffff01
@@ -1205,7 +1205,7 @@
 030000000000000300000000
 040000000000005500000000
 050000080000000000ffff01
-0200000c00000002ffffffff
+0200000c00000006ffffffff
 0200002003800000ffffffff
 0200002400000000ffffffff
 020000080000000000ffff01
diff --git a/tests/cases/vectors/specials.out.hex b/tests/cases/vectors/specials.out.hex
index eb14bd6..2561a7a 100644
--- a/tests/cases/vectors/specials.out.hex
+++ b/tests/cases/vectors/specials.out.hex
@@ -1,26 +1,26 @@
 // Generated by tests/cases/gen_vectors.py (scenario specials, expected egress beats); do not edit
-17fc000007fc00000
-07fc000007fc00000
+10000000000000000
+00000000000000000
 0be83a41abe83a41a
 0bf419b09bf419b09
 0bfbaa80ebfbaa80e
-17fc000007fc00000
-07fc000007fc00000
+10000000000000000
+00000000000000000
 0be83daa3be83daa4
 0bf41f709bf41f70a
 0bfc182efbfc182f0
-17fc000007fc00000
-07fc000007fc00000
+10000000000000000
+00000000000000000
 0be839394be839394
 0bf419721bf419721
 0bfc0abb7bfc0abb7
-17fc000007fc00000
-07fc000007fc00000
+10000000000000000
+00000000000000000
 0be83cfabbe83cfac
 0bf41f5fbbf41f5fc
 0bfc104ccbfc104cc
-17fc000007fc00000
-07fc000007fc00000
+10000000000000000
+00000000000000000
 0be838d95be838d95
 0bf4198f1bf4198f2
 0bfc0aeefbfc0aef0
diff --git a/tests/model/test_engine.py b/tests/model/test_engine.py
index 5d82964..9ebf25d 100644
--- a/tests/model/test_engine.py
+++ b/tests/model/test_engine.py
@@ -9,7 +9,7 @@ sys.path.insert(0, str(Path(__file__).resolve().parents[2]))
 
 from model import wdf_engine as wdf  # noqa: E402
 from model.wdf_engine import (  # noqa: E402
-    CHAN, CTRL, ERROR, ID, NONCONV0, NONCONV1, PROGRAM, STATUS, TOL, Engine, ReadyPattern,
+    CHAN, CTRL, ERROR, ID, NONCONV0, NONCONV1, PROGRAM, REVISION, STATUS, TOL, Engine, ReadyPattern,
     chan_value, estimate, form_pass)
 
 
@@ -41,12 +41,16 @@ def test_registers():
     assert model.apb_read(CHAN + 4 * 63) == ((1 << 29) - 1, False)
     assert not model.apb_write(ID, 0)
     assert model.apb_read(ID) == (0x57440006, False)
-    for address in (0x0018, 0x001C, 0x0028, 0x003C, 0x0060, 0x00FC, 0x0200, 0x1FFC, 0xA800,
+    assert model.apb_read(REVISION) == (1, False)
+    assert not model.apb_write(REVISION, 0xFFFFFFFF)
+    assert model.apb_read(REVISION) == (1, False)
+    for address in (0x001C, 0x0028, 0x003C, 0x0060, 0x00FC, 0x0200, 0x1FFC, 0xA800,
                     0xFFFC, 0x0002, 0x2001):
         assert model.apb_read(address)[1], hex(address)
         assert model.apb_write(address, 1), hex(address)
     model.in_reset = True
     assert model.apb_read(ID)[1]
+    assert model.apb_read(REVISION)[1]
     assert model.apb_write(CTRL, 1)
 
 
@@ -133,6 +137,39 @@ def test_passes_and_egress():
     assert late.apb_read(NONCONV1) == (1 << 31, False)
 
 
+def test_egress_guard():
+    # probe 0 is e0 and probe 1 is e1; every word with an exponent field of all ones leaves as +0
+    def probes(mem, regs, chan, channel, e0, e1):
+        return e0, e1, False
+
+    model = Engine(3, run_sample=probes, program_length=960)
+    assert not model.apb_write(CHAN, chan_value())
+    assert not model.apb_write(CTRL, 1)
+    words = [(0x7F7FFFFF, 0xFF7FFFFF), (0x80000000, 0x7F000000), (0x7F800000, 0x3F800000),
+             (0xBF800000, 0xFF800000), (0x7FC00000, 0xFFFFFFFF), (0x7F800001, 0x80000000)]
+    for e0, e1 in words[:2]:
+        model.accept(e1 << 32 | e0, 1)
+    model.advance()
+    assert [beat for beat, _ in model.egress] == [0xFF7FFFFF7F7FFFFF, 0x7F00000080000000]
+    assert model.error == 0
+    for e0, e1 in words[2:]:
+        model.accept(e1 << 32 | e0, 1)
+    model.advance()
+    assert [beat for beat, _ in model.egress[2:]] == [0x3F80000000000000, 0xBF800000, 0, 0x8000000000000000]
+    assert [frame for _, frame in model.egress] == [1] * 6
+    assert model.apb_read(ERROR) == (wdf.NONFINITE, False)
+
+    # NONFINITE clears alone by a write of 1 and leaves the frame errors
+    model.accept(0, 0)
+    assert model.error == wdf.NONFINITE | wdf.LONG_FRAME
+    assert not model.apb_write(ERROR, wdf.LONG_FRAME | wdf.SHORT_FRAME)
+    assert model.error == wdf.NONFINITE
+    assert not model.apb_write(ERROR, 0xFFFFFFFF)
+    assert model.error == 0
+    assert wdf.guard(0x7F7FFFFF) == 0x7F7FFFFF
+    assert wdf.guard(0xFF800000) == 0
+
+
 def test_pass_rules():
     def samples(channels, last=()):
         return [wdf.Sample(channel, 0, int(channel in last), 0, 0, index)
