diff --git a/flow/clock_tree.tcl b/flow/clock_tree.tcl
index 5a6e08b..4a27c10 100644
--- a/flow/clock_tree.tcl
+++ b/flow/clock_tree.tcl
@@ -371,13 +371,7 @@ foreach pin [leads_outside $leads] {
     error [format "%s leads its read registers by %.3f ns, designed %.2f to %.2f ns" $pin \
         [dict get $row mean] $macro_lead_min $macro_lead_max]
 }
-if {$macro_slew > $macro_clock_slew_limit} {
-    error [format "clock slew %.3f ns at a macro clock pin, limit %.2f ns" $macro_slew $macro_clock_slew_limit]
-}
-if {[dict get $slow insertion] > $insertion_limit || [dict get $slow spread] > $skew_limit} {
-    error [format "clk insertion %.3f ns and spread %.3f ns, limits %.1f and %.1f ns" \
-        [dict get $slow insertion] [dict get $slow spread] $insertion_limit $skew_limit]
-}
+check_clock_targets clock_tree $repaired
 foreach corner {slow fast} {
     set offset [dict get $repaired $corner port_offset]
     if {abs($offset) > $port_register_spread} {
diff --git a/flow/eco2.tcl b/flow/eco2.tcl
index 2e71f05..fc17b1e 100644
--- a/flow/eco2.tcl
+++ b/flow/eco2.tcl
@@ -60,6 +60,7 @@ foreach {label value} [list \
 }
 close $record
 set still [violations $after]
+check_clock_targets eco2 [clock_figures clk [port_registers]]
 if {[llength $still] || $drc || $antennas || $opens} {
     error "eco2: left [join [concat $still [list "$drc router violations" "$antennas antenna nets" "$opens wiring faults"]] {, }]"
 }
diff --git a/flow/eco2_change.txt b/flow/eco2_change.txt
index 9b1dfaa..deb999f 100644
--- a/flow/eco2_change.txt
+++ b/flow/eco2_change.txt
@@ -1,23 +1,22 @@
-# Release 2.2.1 on release 2.2's netlist: win_start_held and start_taken, and the gates that take
-# the accept and ignore terms of the pass control off win_start_q.
+# Release 2.2.2 on release 2.2.1's netlist: the ring node answers a read frame only when the frame bit
+# is high from byte 3 to byte 7.
 #
-# A pin written INSTANCE/PIN stands for the net on that pin in release 2.2's netlist. In that
-# netlist u_pass._334_ (nand3) gives !take_window from !busy (A), window_stored (B) and
-# win_start_q (C), its inverter rebuffer5420 gives take_window, and u_pass._335_ (and2) gives
-# ignored_start from !take_window (A) and win_start_q (B). The flops' clock, reset, scan enable
-# and scan input are chosen by scripts/eco2_plan.py.
+# A pin written INSTANCE/PIN stands for the net on that pin in release 2.2.1's netlist. In that
+# netlist u_ring._0773_ (nand3) gives !reply_start from delay_frame[2] (A), delay_read_mark[6] (B)
+# and delay_frame[6] (C) on u_ring._0001_, which u_ring._0782_ (B1) and the buffer fanout9000 read.
+# The new !reply_start also takes delay_frame[3] to [5]: a NAND of [3] and [4], a NOR of that with
+# the old !reply_start, and a NAND of the result with [5].
 
-near u_clock.win_start_q$_DFF_PP0_ u_pass._334_
+near u_ring._0773_ u_ring.delay_frame[4]$_DFF_PN0_
 
-# kind  role            inputs                                         output
-cell    flop  win_start_held  D=u_clock.win_start_q$_DFF_PP0_/Q             held
-cell    flop  start_taken     D=taken_next                                 taken
-cell    or2   taken_or_take   A=taken B=rebuffer5420/Y                     taken_or_take
-cell    and2  taken_next      A=u_clock.win_start_q$_DFF_PP0_/Q B=taken_or_take  taken_next
-cell    nor2  accept_enable   A=taken B=u_pass.busy$_DFFE_PN0P_/Q            accept_enable
-cell    nor2  ignore_enable   A=held B=rebuffer5420/Y                      ignore_enable
+# registers that release 2.2.1 made from spare flops
+made  win_start_held  spare_08_flop_0
+made  start_taken     spare_08_flop_1
 
-# start_event = win_start_q && !start_taken enters take_window through the busy input, and
-# ignored_start takes win_start_q && !win_start_held && !take_window.
-move    u_pass._334_/A  accept_enable
-move    u_pass._335_/A  ignore_enable
+# kind  role          inputs                                                                output
+cell    nand2  frame_34     A=u_ring.delay_frame[3]$_DFF_PN0_/Q B=u_ring.delay_frame[4]$_DFF_PN0_/Q   frame_34_n
+cell    nor2   start_34     A=u_ring._0773_/Y B=frame_34_n                                           start_34
+cell    nand2  reply_start  A=start_34 B=u_ring.delay_frame[5]$_DFF_PN0_/Q                            reply_start_n
+
+move    u_ring._0782_/B1  reply_start_n
+move    fanout9000/A      reply_start_n
diff --git a/flow/eco2_edit.tcl b/flow/eco2_edit.tcl
index ff13d41..37ac3ff 100644
--- a/flow/eco2_edit.tcl
+++ b/flow/eco2_edit.tcl
@@ -23,6 +23,7 @@ puts [exec grep -v " reads " $reports/eco2_cones.txt]
 # The change's cells come from the spare map of the release's own DEF.
 exec python3 $root/scripts/eco2_plan.py $start_def --change $root/flow/eco2_change.txt \
     --settings $root/flow/setup.tcl {*}$lef_options --out $work/edits.tcl --used $flow_dir/eco2_used.txt \
+    {*}[expr {[info exists ::env(EARLIER_USED)] ? [list --earlier $::env(EARLIER_USED)] : {}}] \
     --route $work/route.txt --taps $work/taps.txt > $reports/eco2_plan.txt
 puts [string trimright [read [set file [open $reports/eco2_plan.txt]]][close $file]]
 
diff --git a/flow/eco2_picture.py b/flow/eco2_picture.py
index 6f57377..070cd61 100644
--- a/flow/eco2_picture.py
+++ b/flow/eco2_picture.py
@@ -1,7 +1,7 @@
 # Close-up of the metal-only change: the spare cells it used, the other cells and spares, and the wire
 # that it added on each metal layer, from the release's and the change's routed DEFs
 # klayout -zz -r flow/eco2_picture.py -rd release=DEF -rd design=DEF -rd lef_files="..." -rd used=LIST
-#     -rd changed=LIST -rd output=PNG
+#     -rd changed=LIST -rd output=PNG [-rd earlier=LIST]
 import os
 import re
 import sys
@@ -27,7 +27,12 @@ def fail(message):
 before = eco2_wires.read(release)
 after = eco2_wires.read(design)
 names = {re.sub(r"([\[\]])", r"\\\1", line.strip()) for line in open(changed) if line.strip()}
-used_cells = {line.split()[0] for line in open(used) if line.strip() and not line.startswith("#")}
+def cells_of(path):
+    return {line.split()[0] for line in open(path) if line.strip() and not line.startswith("#")}
+
+
+# The cells of an earlier change of the release are drawn as other spare cells.
+used_cells = cells_of(used) - (cells_of(earlier) if "earlier" in globals() else set())
 if not used_cells:
     fail(f"{used} names no cell")
 
diff --git a/flow/final.tcl b/flow/final.tcl
index fe3b720..4d9137b 100644
--- a/flow/final.tcl
+++ b/flow/final.tcl
@@ -31,11 +31,11 @@ foreach corner {slow fast} {
     puts [format "final: clk at %s, insertion %.3f ns, spread %.3f ns, port registers within %.3f ns" $corner \
         [dict get $row insertion] [dict get $row spread] [dict get $row port_offset]]
 }
-puts [format "final: clock slew at the macro pins at most %.3f ns" [macro_clock_slew]]
 print_macro_leads final [macro_leads]
 puts [format "final: %d cells of %.0f um2, macros %.0f um2, utilization %.1f%%" [dict get $area cells] \
     [dict get $area cell_area] [dict get $area macro_area] [dict get $area utilization]]
 puts "final: $all_hold_cells hold cells, $delayed_inputs of $macro_inputs driven macro inputs behind one, $antennas antenna nets"
+check_clock_targets final $clock
 
 # Spare islands as the spare stage made them: none lost, resized or rewired by the repairs since.
 # A change's own spare cells are named in the list that SPARE_USED gives.
diff --git a/flow/measure.tcl b/flow/measure.tcl
index c8b2877..d908dd3 100644
--- a/flow/measure.tcl
+++ b/flow/measure.tcl
@@ -574,3 +574,24 @@ proc check_branches {stage} {
     }
     return $figures
 }
+
+# The tree's targets at the slow corner, which every stage that changes the tree is held to:
+# insertion and spread over every clk sink, and the clock slew at the macro pins.
+proc check_clock_targets {stage figures} {
+    set slow [dict get $figures slow]
+    set slew [macro_clock_slew]
+    puts [format "%s: clk insertion %.3f ns (limit %.1f), spread %.3f ns (limit %.1f), macro clock slew %.3f ns (limit %.2f)" \
+        $stage [dict get $slow insertion] $::insertion_limit [dict get $slow spread] $::skew_limit \
+        $slew $::macro_clock_slew_limit]
+    set over {}
+    if {[dict get $slow insertion] > $::insertion_limit} {
+        lappend over [format "clk insertion %.3f ns over %.1f ns" [dict get $slow insertion] $::insertion_limit]
+    }
+    if {[dict get $slow spread] > $::skew_limit} {
+        lappend over [format "clk spread %.3f ns over %.1f ns" [dict get $slow spread] $::skew_limit]
+    }
+    if {$slew > $::macro_clock_slew_limit} {
+        lappend over [format "macro clock slew %.3f ns over %.2f ns" $slew $::macro_clock_slew_limit]
+    }
+    if {[llength $over]} { error "$stage: [join $over {, }]" }
+}
diff --git a/scripts/eco2_cones.py b/scripts/eco2_cones.py
index 33f0b0a..5cb9f40 100644
--- a/scripts/eco2_cones.py
+++ b/scripts/eco2_cones.py
@@ -83,7 +83,27 @@ def compare(args):
     new_cells, new_drivers = read_netlist(args.patched, lef)
     old_flops = registers(old_cells, lef, args.spare_prefix)
     new_flops = registers(new_cells, lef, args.spare_prefix)
+
+    # Spare flops that an earlier change of the release made into registers stand under the
+    # patched netlist's names of those registers.
+    made = {}
+    with open(args.change) as file:
+        for line in file:
+            words = line.split("#", 1)[0].split()
+            if len(words) == 3 and words[0] == "made":
+                role, inst = words[1], words[2]
+                if "CLK" not in old_cells.get(inst, ("", {}))[1]:
+                    raise Fault(f"{inst}, which made {role}, is no flop of the release")
+                names = [flop for flop in new_flops if f".{role}" in flop]
+                if len(names) != 1:
+                    raise Fault(f"{len(names)} registers of the patched netlist are {role}")
+                made[inst] = names[0]
+                print(f"eco2_cones: register {names[0]} is the release's {inst}")
+    old_flops |= set(made)
     old_support = supports(old_cells, old_drivers, old_flops)
+    old_support = {made.get(flop, flop): frozenset(made.get(name, name) for name in support)
+                   for flop, support in old_support.items()}
+    old_flops = {made.get(flop, flop) for flop in old_flops}
     new_support = supports(new_cells, new_drivers, new_flops)
 
     added = sorted(new_flops - old_flops)
diff --git a/scripts/eco2_plan.py b/scripts/eco2_plan.py
index d143c03..c5d3b7b 100644
--- a/scripts/eco2_plan.py
+++ b/scripts/eco2_plan.py
@@ -16,7 +16,7 @@ REPEATER = re.compile(r"^sg13g2_(buf|clkbuf|dlygate4sd\d)_")
 
 
 def read_change(path):
-    change = {"near": [], "cells": [], "moves": []}
+    change = {"near": [], "cells": [], "moves": [], "made": []}
     with open(path) as file:
         for number, line in enumerate(file, 1):
             words = line.split("#", 1)[0].split()
@@ -32,6 +32,8 @@ def read_change(path):
                 change["cells"].append({"kind": kind, "role": role, "inputs": inputs, "output": output})
             elif words[0] == "move" and len(words) == 3 and "/" in words[1]:
                 change["moves"].append((words[1], words[2]))
+            elif words[0] == "made" and len(words) == 3:
+                change["made"].append((words[1], words[2]))
             else:
                 raise Fault(f"{path}:{number}: unparsed line '{line.strip()}'")
     if not change["near"] or not change["cells"]:
@@ -179,8 +181,13 @@ def plan(args):
         return sum(distance(middle, anchor) for anchor in anchors), middle
     order = sorted(islands, key=lambda name: island_cost(name)[0])
 
-    # cells, kind by kind, from the nearest island that still has one
-    taken = set()
+    # cells, kind by kind, from the nearest island that still has one, and none that an earlier
+    # change of the layout used
+    earlier = spare_map.read_used(args.earlier) if args.earlier else {}
+    for inst, given in earlier.items():
+        if inst not in layout.components:
+            raise Fault(f"{args.earlier}: {inst} is no cell of the layout")
+    taken = set(earlier)
     used = []
     for cell in change["cells"]:
         if cell["kind"] not in kinds:
@@ -326,6 +333,8 @@ def plan(args):
 
     with open(args.used, "w") as out:
         out.write("# Spare cells in use, written by scripts/eco2_plan.py: instance, island, kind\n")
+        for inst, given in earlier.items():
+            out.write(f"{inst} {' '.join(given)}\n" if given else f"{inst}\n")
         for cell in used:
             out.write(f"{cell['inst']} {cell['island']} {cell['kind']}\n")
 
@@ -338,6 +347,7 @@ def main():
     parser.add_argument("--lef", action="append", required=True, help="LEF of the cells, once a file")
     parser.add_argument("--out", required=True, help="Tcl edits for the ECO stage")
     parser.add_argument("--used", required=True, help="list of the spare cells used")
+    parser.add_argument("--earlier", help="list of the spare cells that earlier changes of the layout used")
     parser.add_argument("--route", required=True, help="nets to route anew: new ones and those that lose a pin")
     parser.add_argument("--taps", required=True, help="nets that only gain pins, with the new pins")
     args = parser.parse_args()
