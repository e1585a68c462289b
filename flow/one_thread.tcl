# ----------------------------------------------------------------------------
# one_thread.tcl
# Repair at one thread, so that a rebuild repeats the layout
# ----------------------------------------------------------------------------

# Runs 16 and 17 built the base from the same files and came out with the
# same placement, but their detailed routing differed, and with it every
# figure after. Their databases after the clock tree and after global
# routing held the same cells, nets, places and route guides, yet four
# cells and four nets made by the tree step's repair had exchanged database
# ids; detailed routing started from those two databases and differed from
# its first iteration on. Two runs of the tree step at eight threads again
# gave the same cells in two id orders; two runs at one thread gave
# byte-identical databases, with the same cells, places and nets as at
# eight threads.
#
# This file is the hook before global routing and before detailed routing,
# and the closure and ECO script source it: it runs every repair command,
# here and in the scripts after it in the same session, at one thread and
# gives the session its own thread count back after each. Routing itself
# keeps the session's threads. The tree step runs at one thread throughout
# (pre_cts.tcl).

proc ::bvt_one_thread {args} {
  set threads [thread_count]
  set_thread_count 1
  set status [catch {uplevel 1 $args} result options]
  set_thread_count $threads
  return -options $options $result
}

foreach command {repair_design repair_timing repair_antennas} {
  if {[info commands ::bvt_threaded_$command] eq ""} {
    rename ::$command ::bvt_threaded_$command
    proc ::$command {args} [format {::bvt_one_thread ::bvt_threaded_%s {*}$args} $command]
  }
}
