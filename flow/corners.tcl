# slow and fast corners for the stages from the clock tree on; hold is repaired at the fast one
proc read_corner_libraries {{corners {slow fast}}} {
  global platform_dir macro_masters

  define_corners {*}$corners
  foreach {corner tag} {slow SS fast FF} {
    if {$corner ni $corners} continue
    foreach vt {LVT RVT SLVT} {
      foreach lib [lsort [glob $platform_dir/lib/NLDM/asap7sc7p5t_{AO,INVBUF,OA,SIMPLE,SEQ}_${vt}_${tag}_nldm_*]] {
        # The kit's fast SIMPLE_RVT of 211120 is a link to the 250407 release, so that file is read once.
        # Its XOR2, XNOR2 and HAxp5 have an unconditional arc that the slow release lacks, and with both
        # corners loaded OpenSTA drops it from the fast corner (STA-1111). On run 16's global route the
        # worst hold at FF and the mean of the 8,555 hold slacks under 30 ps were the same without it.
        if {[string match *_250407.* $lib]} continue
        if {[string match *_SEQ_* $lib]} {
          set lib [clock_gate_view $lib]
        }
        read_liberty -corner $corner $lib
      }
    }
    # the macros have a typical view only; the SDC derates them by 10%
    foreach macro $macro_masters {
      read_liberty -corner $corner $platform_dir/lib/NLDM/$macro.lib
    }
  }
}

# The clock gates' falling CLK to GCLK arc carries the condition "(ENA) + (!ENA * SE)". With scan_en held
# at 1 in shift, OpenSTA then passes no clock through a gate, so its registers go untimed and drop out of
# the mean clock arrival (run 16: 2,433 of 10,948 registers, and 5 of the 16 scan-in first flops). Sign-off
# reads the library without that condition, so the flow reads a copy without it, written to the build folder.
proc clock_gate_view {lib} {
  global flow_build

  set file [open $lib]
  set text [read $file]
  close $file
  set count [regsub -all {\n *when : "\(ENA\) \+ \(!ENA \* SE\)";} $text {} text]
  if {$count == 0} {
    utl::error FLW 51 "[file tail $lib] has no clock-gate condition to take out"
  }
  file mkdir $flow_build/liberty
  set copy $flow_build/liberty/[file tail $lib]
  set file [open $copy w]
  puts -nonewline $file $text
  close $file
  return $copy
}

# With a SPEF, the parasitics are read before the constraints, as sign-off reads them, so that the port budgets
# count from the register nearest the mean clock arrival with the clock wires (at_mean_arrival); read after them,
# the budgets counted from a register chosen on a tree without wires.
proc load_routed_stage {odb {spef ""}} {
  global flow_build
  read_corner_libraries
  read_db $flow_build/$odb
  if {$spef ne ""} {
    read_spef -corner slow $spef
    read_spef -corner fast $spef
  }
  set ::clock_tree_built 1
  read_constraints
}
