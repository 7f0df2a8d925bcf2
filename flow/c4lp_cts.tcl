# Clock tree of release 3.1
# Release 3.0's tree, built by flow/cts.tcl, but with no dummy loads. The
# tree builder hangs inverters on light branches to even out their delay, and
# in release 3.0 its 399 of them (1.28 pF) drew 0.42 mW on the workload. The
# shared script stays as release 3.0 builds it, so its one call to the tree
# builder is given the extra switch here.
rename clock_tree_synthesis release30_clock_tree_synthesis
proc clock_tree_synthesis {args} {
  release30_clock_tree_synthesis {*}$args -dont_use_dummy_load
}

source flow/cts.tcl
