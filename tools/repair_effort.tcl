# ------------------------------------------------------------------
# repair_effort.tcl
# Setup repair of the slice's ECO carried on to its target
# ------------------------------------------------------------------

# laypnr's setup repair weighs the area of each step against the share
# of the period that it gains (set_opt_config -area_per_period, by
# default 1.2% of area for 1% of period away from the target). On the
# ECO slice of release 1.1 it stopped at -19.5 ps, with 61% of the core
# free (RSZ-9933, "further steps gained less than they cost"), and the
# routed ECO missed by 5 ps under the derates, which the slice's timing
# view then gives as a minimum period of 893 ps. The ECO's few hundred
# cells do not count for area, so a step is worth 20% of area for 1% of
# the period there.
proc eco_repair_effort {} {
  set_opt_config -area_per_period 20
}
