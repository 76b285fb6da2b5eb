# Classes of endpoint for timing_classes.tcl, in the order in which an endpoint takes the first that it
# belongs to: name, the levels that have the class, its kind and its patterns. A cells class holds the
# register and clock-gate endpoints of the leaf instances whose names match, a partition's named as inside
# the partition. A macros class matches cell names, ports the block's output ports. The edge classes are
# the paths into and out of the partitions through their pins, and at the partition alone the paths from
# its input ports and to its output ports. Endpoints of no class are reported as other.
set endpoint_classes {
  macro_inputs      {sync_chain prutah_sync flat} macros {fakeram* fakeregfile*}
  output_ports      {sync_chain prutah_sync flat} ports  *
  into_partitions   {sync_chain prutah_sync flat} into   u_chain*
  out_of_partitions {sync_chain prutah_sync flat} out_of u_chain*
  fft               {sync_chain flat}             cells  u_fft/*
  correlator        {sync_chain flat}             cells  u_correlator/*
  coarse_derotator  {sync_chain flat}             cells  u_coarse_derotator/*
  combiner          {sync_chain flat}             cells  u_combiner/*
  delay_line        {sync_chain flat}             cells  u_delay_line/*
  output_derotator  {sync_chain flat}             cells  u_output_derotator/*
  estimator         {prutah_sync flat}            cells  u_estimator.*
  energy_tracker    {prutah_sync flat}            cells  u_energy.*
  register_ring     {prutah_sync flat}            cells  u_ring.*
  sample_pipeline   {prutah_sync flat}            cells  u_pipeline.*
}

# The partition's clock input is left out of the edge paths. Its name stands here, since OpenSTA can't tell a
# clock pin of a hierarchical instance in the flat block.
set partition_clock_pins {clk}
