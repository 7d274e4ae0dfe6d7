diff -ruN a/rtl/collect.v b/rtl/collect.v
--- a/rtl/collect.v
+++ b/rtl/collect.v
@@ -17,6 +17,7 @@
 
     input  wire [255:0]         z,
     input  wire [31:0]          threshold,
+    input  wire                 split_rule,
 
     input  wire [63:0]          slot_tag,
     input  wire [31:0]          slot_frame,
@@ -561,7 +562,9 @@
     wire [7:0] head_axis = axis_mask[head];
     wire [7:0] head_split = split_mask[head];
     wire       few_layers = (head_axis & (head_axis - 8'd1)) == 8'd0;
-    wire       split = (head_split & (head_split - 8'd1)) != 8'd0;
+    wire       split_any = (head_split & (head_split - 8'd1)) != 8'd0;
+    wire       split_adjacent = (head_split[6:0] & head_split[7:1]) != 7'd0;
+    wire       split = split_rule ? split_adjacent : split_any;
 
     wire [127:0] word = {
         few_layers ? 96'd0 : {sum[head*7], sum[head*7 + 1], sum[head*7 + 2]},
diff -ruN a/rtl/config_regs.v b/rtl/config_regs.v
--- a/rtl/config_regs.v
+++ b/rtl/config_regs.v
@@ -9,7 +9,8 @@
 
     output wire [255:0] sigma,
     output wire [255:0] z,
-    output wire [31:0]  threshold
+    output wire [31:0]  threshold,
+    output wire         split_rule
 );
 
     // binary32 of the layer number
@@ -59,6 +60,7 @@
 
     wire       threshold_clk;
     reg [31:0] threshold_value;
+    reg        split_rule_value;
 
     clock_gate u_threshold_gate (
         .clk         (clk),
@@ -68,12 +70,16 @@
     );
 
     always @(posedge threshold_clk) begin
-        if (!rst_n)
+        if (!rst_n) begin
             threshold_value <= 32'h3F19999A;
-        else
+            split_rule_value <= 1'b0;
+        end else begin
             threshold_value <= data[31:0];
+            split_rule_value <= data[32];
+        end
     end
 
     assign threshold = threshold_value;
+    assign split_rule = split_rule_value;
 
 endmodule
diff -ruN a/rtl/emsplit.v b/rtl/emsplit.v
--- a/rtl/emsplit.v
+++ b/rtl/emsplit.v
@@ -103,17 +103,19 @@
     wire [255:0] sigma;
     wire [255:0] z;
     wire [31:0]  threshold;
+    wire         split_rule;
 
     config_regs u_config (
-        .clk       (clk),
-        .rst_n     (centre_rst_n),
-        .scan_en   (scan_en),
-        .write     (config_write),
-        .index     (config_index),
-        .data      (write_data),
-        .sigma     (sigma),
-        .z         (z),
-        .threshold (threshold)
+        .clk        (clk),
+        .rst_n      (centre_rst_n),
+        .scan_en    (scan_en),
+        .write      (config_write),
+        .index      (config_index),
+        .data       (write_data),
+        .sigma      (sigma),
+        .z          (z),
+        .threshold  (threshold),
+        .split_rule (split_rule)
     );
 
     // layer memories
@@ -303,6 +305,7 @@
         .rb_data           (return_data),
         .z                 (z),
         .threshold         (threshold),
+        .split_rule        (split_rule),
         .slot_tag          (slot_tag),
         .slot_frame        (slot_frame),
         .slot_format_error (slot_format_error),
diff -ruN a/model/top.py b/model/top.py
--- a/model/top.py
+++ b/model/top.py
@@ -26,6 +26,7 @@
 
 DEFAULT_SIGMA = 0x40000000
 DEFAULT_THRESHOLD = 0x3F19999A
+DEFAULT_SPLIT_RULE = 0
 ZERO = 0
 
 
@@ -34,6 +35,7 @@
         "sigma": [DEFAULT_SIGMA] * LAYERS,
         "z": [fp32.int_to_float(layer) for layer in range(LAYERS)],
         "threshold": DEFAULT_THRESHOLD,
+        "split_rule": DEFAULT_SPLIT_RULE,
     }
 
 
@@ -120,6 +122,7 @@
                 config["z"][config_beat] = (data >> 32) & 0xFFFFFFFF
             else:
                 config["threshold"] = data & 0xFFFFFFFF
+                config["split_rule"] = (data >> 32) & 1
             if last or config_beat == LAYERS:
                 state = "idle"
             config_beat += 1
@@ -237,8 +240,13 @@
         y0, y0_saturated = fp32.float_to_fixed(y0_float)
         saturated = x0_saturated or y0_saturated
 
+    if config["split_rule"]:
+        split = (split_mask & (split_mask >> 1)) != 0
+    else:
+        split = popcount(split_mask) >= 2
+
     return dict(tx=tx, ty=ty, x0=x0 & 0xFFFF, y0=y0 & 0xFFFF, axis_mask=axis_mask,
-                split_mask=split_mask, split=popcount(split_mask) >= 2,
+                split_mask=split_mask, split=split,
                 few_layers=few_layers, saturated=saturated)
 
 
diff -ruN a/tests/emsplit_tb.sv b/tests/emsplit_tb.sv
--- a/tests/emsplit_tb.sv
+++ b/tests/emsplit_tb.sv
@@ -54,6 +54,9 @@
     localparam RANDOM_SECTIONS = 3;
     localparam SECTION_ORDER = 10;
 
+    // the split run's own vector files hold this one section
+    localparam SECTION_SPLIT = 0;
+
     // Return order. From idle, jobs take the lowest idle tile, so the first cluster's layers run
     // on tiles 0 to 7 and the second cluster's layer 0 on tile 8. The first cluster's layer 7 is
     // held back (ORDER_SPAN from the last beat of its layer 0 to that of its layer 7) so that
@@ -118,6 +121,7 @@
 
     // run settings
     string       test = "workload";
+    string       vectors = "tests/cases/emsplit";
     integer      seed = 1;
     real         period_ns = 1.04;
     integer      max_cycles = 20000;
@@ -1430,6 +1434,40 @@
         end
     endtask
 
+    task automatic run_split;
+        begin
+            max_cycles = 30000;
+            begin_section(SECTION_SPLIT);
+            power_up;
+            start_markers(cycle + 10, F);
+
+            // The adjacent rule's configuration waits behind two clusters under the rule after
+            // reset, with the clusters that follow it queued at the pin. Two malformed
+            // configurations later leave the rule set.
+            send_all(0, 16, 0);
+            drain(3 * F);
+            if (admit_edge[pk(2)] <= result_edge[pk(1)])
+                fail_check("the split rule's configuration was taken before the clusters ahead of it left");
+
+            // RESET_MIN in traffic under the adjacent rule
+            stop_markers;
+            fork
+                send_all(16, 18, 0);
+                begin
+                    while (moved_beats[pk(17)] < packet_length(pk(17)) / 2)
+                        tick;
+                    apply_reset(RESET_MIN);
+                end
+            join
+            wait_ready(RESET_HOLD + 400);
+
+            // the rule after reset, then both rules set again
+            start_markers(cycle + 10, F);
+            send_all(18, section_count(SECTION_SPLIT), 0);
+            drain(3 * F);
+        end
+    endtask
+
     task automatic run_test;
         begin
             if (test == "workload")
@@ -1450,6 +1488,8 @@
                 run_random;
             else if (test == "order")
                 run_order;
+            else if (test == "split")
+                run_split;
             else
                 fail_check($sformatf("unknown run %s", test));
         end
@@ -1464,12 +1504,17 @@
             result_edge[k] = -1;
             moved_beats[k] = 0;
         end
-        $readmemh("tests/cases/emsplit/beats.hex", beat_table);
-        $readmemh("tests/cases/emsplit/packets.hex", packet_table);
-        $readmemh("tests/cases/emsplit/expected.hex", expected_table);
-        $readmemh("tests/cases/emsplit/sections.hex", section_table);
         if ($value$plusargs("test=%s", test))
             $display("run %s", test);
+        if (test == "split") begin
+            vectors = "tests/cases/emsplit_split";
+            if ($value$plusargs("split_vectors=%s", vectors))
+                $display("split vectors from %s", vectors);
+        end
+        $readmemh({vectors, "/beats.hex"}, beat_table);
+        $readmemh({vectors, "/packets.hex"}, packet_table);
+        $readmemh({vectors, "/expected.hex"}, expected_table);
+        $readmemh({vectors, "/sections.hex"}, section_table);
         verbose = $test$plusargs("verbose");
         if ($value$plusargs("seed=%d", seed))
             $display("seed %0d", seed);
diff -ruN a/tests/gen_emsplit.py b/tests/gen_emsplit.py
--- a/tests/gen_emsplit.py
+++ b/tests/gen_emsplit.py
@@ -1,5 +1,6 @@
 #!/usr/bin/env python3
-"""Write the vectors of tests/emsplit_tb.sv into tests/cases/emsplit/.
+"""Write the vectors of tests/emsplit_tb.sv into tests/cases/emsplit/, and those of its split
+run into tests/cases/emsplit_split/.
 
 The packets are built here; the expected result words come from the model (model/top.py).
 Run from anywhere: python3 tests/gen_emsplit.py
@@ -15,9 +16,11 @@
 ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
 sys.path.insert(0, os.path.join(ROOT, "model"))
 
+import tile  # noqa: E402
 import top  # noqa: E402
 
 OUT = os.path.join(ROOT, "tests", "cases", "emsplit")
+SPLIT_OUT = os.path.join(ROOT, "tests", "cases", "emsplit_split")
 HEADER = "// generated by tests/gen_emsplit.py from the model in model/; do not edit\n"
 
 KIND_OTHER = 0
@@ -27,6 +30,12 @@
 SECTIONS = ["workload", "config", "backpressure", "frame", "reset", "degenerate", "admission",
             "random1", "random2", "random3", "order"]
 
+# The split section has a seed of its own, so that the other sections keep their vectors.
+SPLIT_SEED = 20260302
+
+# two-photon masks with exactly one adjacent pair, from layers 0-1 to layers 6-7
+PAIR_MASKS = [0b00000011, 0b01000110, 0b10001100, 0b00011000, 0b00110001, 0b01100100, 0b11000000]
+
 
 def f32(value):
     return struct.unpack("<I", struct.pack("<f", value))[0]
@@ -496,6 +505,125 @@
     return section
 
 
+# split rule
+
+def split_layer(rng, centre, two):
+    """Cells of one layer: a photon at centre and, with two, a second one 6 to 12 cells away."""
+    photons = [(centre, 1.0)]
+    if two:
+        angle = rng.uniform(0, 2 * math.pi)
+        gap = rng.uniform(6, 12)
+        photons.append(((centre[0] + gap * math.cos(angle), centre[1] + gap * math.sin(angle)),
+                        rng.uniform(0.5, 1.0)))
+    cells = {}
+    for (x0, y0), share in photons:
+        for _ in range(rng.randint(6, 12)):
+            x = int(round(rng.gauss(x0, 1.3)))
+            y = int(round(rng.gauss(y0, 1.3)))
+            cells[(x, y)] = min(16383, cells.get((x, y), 0) + int(share * rng.randrange(300, 3000)))
+    return [(e, x, y) for (x, y), e in cells.items()]
+
+
+def model_cluster(config, layers):
+    cluster = top.Cluster(0, config)
+    for layer, cells in enumerate(layers):
+        cluster.counts[layer] = len(cells)
+        cluster.cells[layer] = cells
+    return cluster
+
+
+def favours_two(config, layer, cells):
+    """The layer's bit of the two-photon mask, with the other layers left out as degenerate."""
+    cluster = model_cluster(config, [cells if number == layer else [] for number in range(8)])
+    padded = cluster.layer_cells(layer)
+    flag = top.degenerate(padded, len(cells))
+    fits = [dict(degenerate=True)] * 8
+    fits[layer] = dict(tile.fit_layer(padded, len(cells), config["sigma"][layer], flag), degenerate=flag)
+    return top.accumulate(config, fits)["split_mask"] >> layer & 1
+
+
+def split_cluster(rng, config, mask, degenerate=(), tries=300):
+    """Layers of a shower along a straight axis whose two-photon mask under config is mask.
+
+    Each layer is drawn again until the model gives it the wanted bit. A degenerate layer holds
+    one cell on the axis.
+    """
+    start = (rng.randrange(-120, 120), rng.randrange(-120, 120))
+    slope = (rng.uniform(-2, 2), rng.uniform(-2, 2))
+    layers = []
+    for layer in range(8):
+        centre = (start[0] + slope[0] * layer, start[1] + slope[1] * layer)
+        if layer in degenerate:
+            layers.append([(rng.randrange(500, 4000), int(round(centre[0])), int(round(centre[1])))])
+            continue
+        wanted = mask >> layer & 1
+        for _ in range(tries):
+            cells = split_layer(rng, centre, wanted)
+            if favours_two(config, layer, cells) == wanted:
+                break
+        else:
+            raise SystemExit("no layer %d with two-photon bit %d in %d tries" % (layer, wanted, tries))
+        layers.append(cells)
+
+    # the whole cluster, as the model sees it
+    result = top.accumulate(config, top.fit_cluster(model_cluster(config, layers)))
+    axis = 0xFF & ~sum(1 << layer for layer in degenerate)
+    if result["split_mask"] != mask or result["axis_mask"] != axis:
+        raise SystemExit("split cluster: masks %02x %02x, wanted %02x %02x"
+                         % (result["axis_mask"], result["split_mask"], axis, mask))
+    return layers
+
+
+def split_section(rng):
+    section = Section("split")
+    config = top.default_config()
+    sigma = config["sigma"]
+    z = config["z"]
+    threshold = config["threshold"]
+    apart = split_cluster(rng, config, 0b00010010)
+    around = split_cluster(rng, config, 0b00010100, degenerate=[3])
+    alternate = split_cluster(rng, config, 0b10101010)
+    pairs = [split_cluster(rng, config, mask) for mask in PAIR_MASKS]
+    tags = iter(range(0xC0, 0x100))
+
+    def cluster(layers, segment=False):
+        section.add(cluster_packet(next(tags), layers), segment=segment)
+
+    # under the rule after reset, then the adjacent rule sent behind them
+    cluster(apart)
+    cluster(around)
+    section.add(config_packet(sigma, z, threshold | 1 << 32))
+    for layers in pairs[:4] + [apart, around]:
+        cluster(layers)
+
+    # Two configurations end before the threshold beat, the first with cs_last and the second
+    # at the next header, and the rule must stay adjacent. Bit 32 of their last beat is low, so
+    # a rule taken from a layer beat shows.
+    beats = config_packet(sigma, z, threshold)[:9]
+    beats[-1].last = True
+    section.add(beats)
+    section.add(config_packet(sigma, z, threshold)[:9])
+    for layers in [alternate] + pairs[4:] + [apart]:
+        cluster(layers)
+
+    # packet 17 is cut by a reset while packet 16 is in the block
+    cluster(alternate)
+    cluster(pairs[3])
+
+    # The rule after reset, then both rules again with bits 63:33 of the threshold beat set. The
+    # last configuration has no cs_last on its ninth beat, and the beat after it sets bit 32.
+    cluster(apart, segment=True)
+    cluster(alternate)
+    section.add(config_packet(sigma, z, threshold | rng.getrandbits(31) << 33 | 1 << 32))
+    cluster(apart)
+    beats = config_packet(sigma, z, threshold | rng.getrandbits(31) << 33)
+    beats[-1].last = False
+    beats.append(Beat(rng.getrandbits(64) | 1 << 32, last=True))
+    section.add(beats)
+    cluster(apart)
+    return section
+
+
 # expected words
 
 def expected_words(section):
@@ -530,17 +658,7 @@
         words[owner] = word
 
 
-def main():
-    parser = argparse.ArgumentParser()
-    parser.add_argument("--out", default=OUT, help="folder for the vector files")
-    arguments = parser.parse_args()
-    rng = random.Random(20260101)
-    builders = [workload, config_section, backpressure, frame, reset_section, degenerate, admission]
-    sections = [builder(random.Random(rng.getrandbits(32))) for builder in builders]
-    for number in range(3):
-        sections.append(random_section(random.Random(rng.getrandbits(32)), "random%d" % (number + 1)))
-    sections.append(order_section(random.Random(rng.getrandbits(32))))
-
+def write_vectors(folder, sections):
     beat_lines = []
     packet_lines = []
     expected_lines = []
@@ -564,13 +682,85 @@
             expected_lines.append("%032x" % words[number])
             packet_index += 1
 
-    os.makedirs(arguments.out, exist_ok=True)
+    os.makedirs(folder, exist_ok=True)
     for name, lines in (("beats.hex", beat_lines), ("packets.hex", packet_lines),
                         ("expected.hex", expected_lines), ("sections.hex", section_lines)):
-        with open(os.path.join(arguments.out, name), "w") as handle:
+        with open(os.path.join(folder, name), "w") as handle:
             handle.write(HEADER)
             handle.write("\n".join(lines) + "\n")
-    print("%d sections, %d packets, %d beats" % (len(sections), packet_index, len(beat_lines)))
+    print("%s: %d sections, %d packets, %d beats" % (os.path.relpath(folder), len(sections), packet_index,
+                                                     len(beat_lines)))
+
+
+def read_hex(path):
+    try:
+        with open(path) as handle:
+            return [int(line, 16) for line in handle if line.strip() and not line.startswith("//")]
+    except (OSError, ValueError) as error:
+        raise SystemExit("cannot read %s: %s" % (path, error))
+
+
+def check_release(folder):
+    """Configuration packets whose ninth beat sets bit 32, the split rule. Vectors written before
+    the rule existed must have none, or their expected words would change."""
+    beats = read_hex(os.path.join(folder, "beats.hex"))
+    packets = read_hex(os.path.join(folder, "packets.hex"))
+    sections = read_hex(os.path.join(folder, "sections.hex"))
+    owner = {}
+    for number, value in enumerate(sections):
+        first = value & 0xFFFFFFFF
+        for packet in range(first, first + (value >> 32)):
+            owner[packet] = SECTIONS[number] if len(sections) == len(SECTIONS) else "section %d" % number
+
+    configs = 0
+    complete = 0
+    found = 0
+    for packet, value in enumerate(packets):
+        first = value & 0xFFFFF
+        length = (value >> 20) & 0xFFFF
+        if first + length > len(beats):
+            raise SystemExit("cannot read %s: packet %d runs past the end of beats.hex" % (folder, packet))
+        if (value >> 36) & 0xF != KIND_CONFIG:
+            continue
+        configs += 1
+
+        # the payload ends at cs_last, or before a beat with cs_first
+        for index, beat in enumerate(beats[first + 1:first + length]):
+            if beat >> 64 & 1:
+                break
+            if index == 8:
+                complete += 1
+                if beat >> 32 & 1:
+                    found += 1
+                    print("%s packet %d: ninth beat %016x sets the split rule"
+                          % (owner.get(packet, "no section"), packet, beat & (2**64 - 1)))
+                break
+            if beat >> 65 & 1:
+                break
+    print("%s: %d configuration packets, %d with a ninth beat, %d set the split rule"
+          % (folder, configs, complete, found))
+    return found
+
+
+def main():
+    parser = argparse.ArgumentParser()
+    parser.add_argument("--out", default=OUT, help="folder for the vector files")
+    parser.add_argument("--split-out", default=SPLIT_OUT, help="folder for the split run's vector files")
+    parser.add_argument("--check-release", nargs="?", const=OUT, metavar="FOLDER",
+                        help="list the configurations in FOLDER (default %(const)s) that set the split "
+                             "rule, and write nothing")
+    arguments = parser.parse_args()
+    if arguments.check_release:
+        sys.exit(1 if check_release(arguments.check_release) else 0)
+
+    rng = random.Random(20260101)
+    builders = [workload, config_section, backpressure, frame, reset_section, degenerate, admission]
+    sections = [builder(random.Random(rng.getrandbits(32))) for builder in builders]
+    for number in range(3):
+        sections.append(random_section(random.Random(rng.getrandbits(32)), "random%d" % (number + 1)))
+    sections.append(order_section(random.Random(rng.getrandbits(32))))
+    write_vectors(arguments.out, sections)
+    write_vectors(arguments.split_out, [split_section(random.Random(SPLIT_SEED))])
 
 
 if __name__ == "__main__":
diff -ruN a/tests/unit/collect_tb.sv b/tests/unit/collect_tb.sv
--- a/tests/unit/collect_tb.sv
+++ b/tests/unit/collect_tb.sv
@@ -81,6 +81,7 @@
         .rb_data           (return_data),
         .z                 ({8{32'h3F800000}}),
         .threshold         (32'h3F19999A),
+        .split_rule        (1'b0),
         .slot_tag          (64'd0),
         .slot_frame        (32'd0),
         .slot_format_error (8'd0),
--- a/design.json
+++ b/design.json
@@ -51,10 +51,11 @@
     ],
     "inc": [],
     "data": [
-      "tests/cases/emsplit"
+      "tests/cases/emsplit",
+      "tests/cases/emsplit_split"
     ],
     "timescale": "1ns/1ps",
-    "seconds": 27,
+    "seconds": 32,
     "plusargs": {
       "workload": "+test=workload +verilator+error+limit+100000",
       "config": "+test=config +verilator+error+limit+100000",
@@ -66,7 +67,8 @@
       "random1": "+test=random +seed=1 +verilator+error+limit+100000",
       "random2": "+test=random +seed=2 +verilator+error+limit+100000",
       "random3": "+test=random +seed=3 +verilator+error+limit+100000",
-      "order": "+test=order +verilator+error+limit+100000"
+      "order": "+test=order +verilator+error+limit+100000",
+      "split": "+test=split +split_vectors=tests/cases/emsplit_split +verilator+error+limit+100000"
     }
   },
   "spec": "doc/interface.rst",
