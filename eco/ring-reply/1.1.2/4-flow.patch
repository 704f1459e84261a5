diff --git a/flow/clock_tree.tcl b/flow/clock_tree.tcl
index 1c09d9f..e981a18 100644
--- a/flow/clock_tree.tcl
+++ b/flow/clock_tree.tcl
@@ -65,13 +65,10 @@ dict for {pin lead} [macro_clock_leads [dict get $repaired slow latencies]] {
     puts [format "clock_tree: %s runs %.3f ns ahead of its read registers" $pin $lead]
 }
 
-# every clk sink within the insertion and skew targets at the slow corner, and the port registers
-# near the mean arrival at both corners
+# every clk sink within the tree's targets at the slow corner, and the port registers near the
+# mean arrival at both corners
+check_clock_targets clock_tree $repaired
 set slow [dict get $repaired slow]
-if {[dict get $slow insertion] > $insertion_limit || [dict get $slow spread] > $skew_limit} {
-    error [format "clk insertion %.3f ns and spread %.3f ns, limits %.1f and %.1f ns" \
-        [dict get $slow insertion] [dict get $slow spread] $insertion_limit $skew_limit]
-}
 foreach corner {slow fast} {
     set offset [dict get $repaired $corner port_offset]
     if {abs($offset) > $port_register_spread} {
diff --git a/flow/final.tcl b/flow/final.tcl
index 0039684..07a7bf3 100644
--- a/flow/final.tcl
+++ b/flow/final.tcl
@@ -30,12 +30,12 @@ foreach corner {slow fast} {
     puts [format "final: clk at %s, insertion %.3f ns, spread %.3f ns, port registers within %.3f ns" $corner \
         [dict get $row insertion] [dict get $row spread] [dict get $row port_offset]]
 }
-puts [format "final: clock slew at the macro pins at most %.3f ns" [macro_clock_slew]]
 dict for {pin lead} [macro_clock_leads [dict get $clock slow latencies]] {
     puts [format "final: %s runs %.3f ns ahead of its read registers" $pin $lead]
 }
 puts [format "final: %d cells of %.0f um2, macros %.0f um2, utilization %.1f%%" [dict get $area cells] \
     [dict get $area cell_area] [dict get $area macro_area] [dict get $area utilization]]
 puts "final: $all_hold_cells hold cells, $delayed_inputs of $macro_inputs driven macro inputs behind one, $antennas antenna nets"
+check_clock_targets final $clock
 stage_done [format "setup %.3f ns, hold %.3f ns on extracted wires" [dict get $slack slow setup] \
     [tcl::mathfunc::min [dict get $slack slow hold] [dict get $slack fast hold]]]
diff --git a/flow/floorplan.tcl b/flow/floorplan.tcl
index ea0b8c2..8a6f246 100644
--- a/flow/floorplan.tcl
+++ b/flow/floorplan.tcl
@@ -27,11 +27,15 @@ foreach inst [$block getInsts] {
 # rows and sites, holds cells and macros at the target utilization. The floorplan puts the core's
 # corner on the row and site grid from the die's origin, so the bottom and left margins are
 # rounded up to it, and the die grows in steps of the manufacturing grid until the core is large
-# enough.
+# enough. A release that takes an earlier one's place in the row keeps its die (fixed_die_height).
 set needed [expr {($cell_area + $macro_area) / $target_utilization}]
 set core_x0 [expr {ceil($core_margin / $site_width) * $site_width}]
 set core_y0 [expr {ceil($core_margin / $row_height) * $row_height}]
-set die_height [on_grid [expr {sqrt($needed / $aspect_ratio)}] 0.005]
+if {[info exists ::fixed_die_height]} {
+    set die_height $::fixed_die_height
+} else {
+    set die_height [on_grid [expr {sqrt($needed / $aspect_ratio)}] 0.005]
+}
 while 1 {
     set die_width [expr {$aspect_ratio * $die_height}]
     set sites [expr {int(floor(($die_width - $core_x0 - $core_margin) / $site_width + 1e-9))}]
@@ -39,7 +43,7 @@ while 1 {
     set core_x1 [expr {$core_x0 + $sites * $site_width}]
     set core_y1 [expr {$core_y0 + $rows * $row_height}]
     set core_area [expr {($core_x1 - $core_x0) * ($core_y1 - $core_y0)}]
-    if {$core_area >= $needed} break
+    if {$core_area >= $needed || [info exists ::fixed_die_height]} break
     set die_height [expr {$die_height + 0.005}]
 }
 puts [format "outline: cells %.0f um2 + macros %.0f um2 = %.0f um2, over %.2f needs a core of %.0f um2" \
diff --git a/flow/measure.tcl b/flow/measure.tcl
index 7773948..fac167d 100644
--- a/flow/measure.tcl
+++ b/flow/measure.tcl
@@ -178,3 +178,24 @@ proc macro_clock_slew {} {
     }
     return $worst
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
diff --git a/flow/scan_stitch.tcl b/flow/scan_stitch.tcl
index c7e302e..6298dfb 100644
--- a/flow/scan_stitch.tcl
+++ b/flow/scan_stitch.tcl
@@ -54,6 +54,21 @@ proc feeds_one_register {inst} {
     return [expr {[[[$load getInst] getMaster] isSequential] && [[$load getMTerm] getName] eq "D"}]
 }
 
+# A register without a reset has its RESET_B tied high, and would leave scan_out unknown after
+# reset until the chain is loaded.
+proc has_reset {inst} {
+    set net [[$inst findITerm RESET_B] getNet]
+    if {$net eq "NULL"} { return 0 }
+    foreach iterm [$net getITerms] {
+        if {[$iterm isOutputSignal] && [[[$iterm getInst] getMaster] getName] eq "sg13g2_tiehi"} { return 0 }
+    }
+    return 1
+}
+
+proc can_end_chain {inst} {
+    expr {[has_reset $inst] && ![feeds_one_register $inst]}
+}
+
 proc centre {inst} {
     set box [$inst getBBox]
     list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
@@ -114,16 +129,17 @@ for {set chain 0} {$chain < $compute_chains} {incr chain} {
 lappend chains [by_edge [dict get $domains ring_in_clk]]
 if {[llength $chains] != $scan_chains} { error "[llength $chains] chains made, $scan_chains ports" }
 
-# The last register of a chain drives scan_out. Where it could be a synchronizer's first stage,
-# the nearest earlier register of the same edge that cannot takes its place.
+# The last register of a chain drives scan_out. It must have a reset, so that scan_out is known
+# from reset on, and must not be a synchronizer's first stage. Where the tail fails either, the
+# nearest earlier register of the same edge that passes both takes its place.
 set ordered {}
 foreach registers $chains {
     set tail [lindex $registers end]
-    if {[feeds_one_register [lindex $tail 0]]} {
+    if {![can_end_chain [lindex $tail 0]]} {
         set edge [lindex $tail 1]
         for {set index [expr {[llength $registers] - 2}]} {$index >= 0} {incr index -1} {
             set register [lindex $registers $index]
-            if {[lindex $register 1] eq $edge && ![feeds_one_register [lindex $register 0]]} break
+            if {[lindex $register 1] eq $edge && [can_end_chain [lindex $register 0]]} break
         }
         if {$index < 0} { error "no register can end the chain of [[lindex $tail 0] getName]" }
         set registers [concat [lreplace $registers $index $index] [list [lindex $registers $index]]]
diff --git a/flow/setup.tcl b/flow/setup.tcl
index 40e3157..6e8c887 100644
--- a/flow/setup.tcl
+++ b/flow/setup.tcl
@@ -10,6 +10,9 @@ set_thread_count 8
 # floorplan
 set ::target_utilization 0.54
 set ::aspect_ratio 2.0
+# Release 1.1.2 takes release 1.1.1's place in the row, so it keeps release 1.0's die of
+# 2,129.48 x 1,064.74 um, at a little over the target utilization.
+set ::fixed_die_height 1064.74
 set ::core_margin 5.0
 set ::macro_halo 10.0
 set ::channel_density 0.5
@@ -55,6 +58,8 @@ set ::cts_max_skew 0.45
 set ::cts_max_sink_slew 0.22
 set ::insertion_limit 2.7
 set ::skew_limit 0.6
+# The plan keeps the clock slew at the macro pins under 0.25 ns, which their hold times assume.
+set ::macro_clock_slew_limit 0.25
 set ::port_register_spread 0.3
 set ::hold_margin 0.1
 set ::delay_cells {sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd3_1}
diff --git a/handoff/model_power.py b/handoff/model_power.py
index 83d0ad1..e4b8fa3 100644
--- a/handoff/model_power.py
+++ b/handoff/model_power.py
@@ -214,12 +214,13 @@ NOTE_CORNER = re.compile(r"^(slow_1p08V_125C|typ_1p20V_25C|fast_1p32V_m40C)\s+(.
 NOTE_NUMBER = re.compile(r"^[-+]?[0-9][0-9,]*(\.[0-9]+)?$")
 
 
-def note_rows(path):
+def note_rows(path, title):
     """Rows of the notes' power tables by corner: the leakage row has three figures, the clock row six."""
     text = read_text(path, "integration notes")
-    section = re.search(r"^Power\n=+\n(.*?)(?=^\S[^\n]*\n=+\n)", text + "\nEnd\n===\n", flags=re.S | re.M)
+    section = re.search(rf"^{re.escape(title)}\n=+\n(.*?)(?=^\S[^\n]*\n=+\n)", text + "\nEnd\n===\n",
+                        flags=re.S | re.M)
     if not section:
-        raise CheckError(f"{path} has no Power section")
+        raise CheckError(f"{path} has no {title} section")
     rows = {"leakage": {}, "clocks": {}}
     for line in section.group(1).splitlines():
         match = NOTE_CORNER.match(line)
@@ -244,7 +245,7 @@ def agrees(noted, value):
 
 def check(options):
     periods = clock_periods(options.design)
-    notes = note_rows(options.notes) if options.notes else None
+    notes = note_rows(options.notes, options.notes_section) if options.notes else None
     problems = []
     print(f"{'corner':<18}{'figure':<10}{'reports':>14}{'model':>14}{'readback':>14}  (leakage in uW, clocks in mW)")
     for corner, model, source, reports, domain, readback in zip(options.corner, options.model, options.source,
@@ -326,6 +327,7 @@ def main():
     step.add_argument("--domain", action="append", required=True)
     step.add_argument("--readback", action="append", required=True, help="the timer's power of the model")
     step.add_argument("--notes", help="integration notes whose Power section holds the tables")
+    step.add_argument("--notes-section", default="Power", help="title of the notes' section with the tables")
     step.add_argument("--rerun", help="reports of the same analysis repeated at --rerun-corner")
     step.add_argument("--rerun-corner")
 
diff --git a/scripts/compare_lef.py b/scripts/compare_lef.py
index 8e61497..d68932c 100644
--- a/scripts/compare_lef.py
+++ b/scripts/compare_lef.py
@@ -3,6 +3,8 @@
 import argparse
 import sys
 
+from check_lef import RING_PAIRS
+
 CHECK = "lef-unchanged"
 SHOWN = 10
 
@@ -13,7 +15,7 @@ class Fault(Exception):
 
 # Sections of the one macro: its own statements, each pin and the obstructions, each a list of
 # statements with the spacing made even. Comments and blank lines are left out.
-def read_sections(path):
+def read_sections(path, geometry=False):
     with open(path) as file:
         lines = [" ".join(line.split("#", 1)[0].split()) for line in file]
     sections = {"header": []}
@@ -41,6 +43,8 @@ def read_sections(path):
         elif words[0] == "END" and section == "obstructions":
             section = "macro"
             continue
+        if geometry and words[0].startswith("ANTENNA"):
+            continue
         sections[section].append(line)
     if macros != 1:
         raise Fault(f"{path}: {macros} macros, one expected")
@@ -77,11 +81,13 @@ def main():
     parser = argparse.ArgumentParser(description=__doc__)
     parser.add_argument("--release", required=True, help="the released abstract")
     parser.add_argument("--lef", required=True, help="the abstract of the later release")
+    parser.add_argument("--geometry", action="store_true",
+                        help="leave out the antenna figures, which follow the routing inside the block")
     args = parser.parse_args()
 
     try:
-        released = read_sections(args.release)
-        later = read_sections(args.lef)
+        released = read_sections(args.release, args.geometry)
+        later = read_sections(args.lef, args.geometry)
         outline = size_of(later)
     except (Fault, OSError, IndexError) as fault:
         print(f"CHECK {CHECK} FAIL: cannot compare {args.lef} with {args.release}: {fault}")
@@ -97,7 +103,12 @@ def main():
         print(f"CHECK {CHECK} FAIL: {len(found)} of {len(set(released) | set(later))} sections differ "
               f"from {args.release}")
         sys.exit(1)
-    print(f"CHECK {CHECK} PASS: outline {outline}, {pins} pins and the obstructions as in {args.release}")
+    names = [name[len("pin "):] for name in later if name.startswith("pin ")]
+    pairs = sum(1 for west, east in RING_PAIRS.items() for name in names
+                if (name == west or name.startswith(west + "[")) and f"pin {east}{name[len(west):]}" in later)
+    kept = "the geometry of" if args.geometry else ""
+    print(f"CHECK {CHECK} PASS: outline {outline}, {kept + ' ' if kept else ''}{pins} pins ({pairs} ring pairs) "
+          f"and the obstructions as in {args.release}")
 
 
 if __name__ == "__main__":
