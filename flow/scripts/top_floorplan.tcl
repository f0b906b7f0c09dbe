# After the floorplan: scan flops, and regions for the registers that the
# placer left at one end of a long wire

source [file join [file dirname [info script]] scan_swap.tcl]
source $::env(TOP_PLAN)

proc register_region {name boxes patterns {except {}}} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set region [odb::dbRegion_create $block $name]
  $region setRegionType INCLUSIVE
  foreach box $boxes {
    lassign $box x0 y0 x1 y1
    odb::dbBox_create $region [expr {round($x0 * $dbu)}] [expr {round($y0 * $dbu)}] \
      [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}]
  }
  set group [odb::dbGroup_create $region $name]
  set members 0
  foreach inst [$block getInsts] {
    set inst_name [$inst getName]
    foreach pattern $patterns {
      if {[string match $pattern $inst_name] && ![string match $except $inst_name]} {
        $group addInst $inst
        incr members
        break
      }
    }
  }
  utl::info FLW 971 "region $name: $members registers"
}

lassign $::top_plan(core) core_x0 core_y0 core_x1 core_y1
set halo $::top_plan(partition.halo)
set strip_east [expr {$::top_plan(partition.x) - $halo}]
set column_top [expr {[lindex $::top_plan(partition.y) 0] + $::top_plan(partition.height) + $halo}]

# noc_ready's own flops stand beside its pin, mid-column on the west edge
set channel_low [expr {[lindex $::top_plan(partition.y) 2] + $::top_plan(partition.height) + $halo}]
set channel_high [expr {[lindex $::top_plan(partition.y) 1] - $halo}]
set middle [expr {($channel_low + $channel_high) / 2}]
register_region noc_ready [list [list $core_x0 [expr {$middle - 2}] $strip_east [expr {$middle + 14}]]] \
  {u_distributor.ready_q* u_distributor.in_reset_q*}

# The seed table's read register has one SRAM access time less than a cycle,
# so it stays in the north-west corner, west of the job queue, on the way from
# the seed table's pins, which face west, to the west strip. The
# AXI read data register shares that corner: it gathers the sequencer's
# counters and the seed valid bits from the west strip, and left to itself
# its multiplexer went round the south side of the northern partition on its
# way to the slave. Regions must not overlap, or detailed placement finds no
# room for either.
set queue_x [expr {$::top_plan(macros.fakeram7_128x64.x) - $::top_plan(macros.halo)}]
register_region north_west [list [list $core_x0 $column_top $queue_x $core_y1]] \
  {u_seed_table.data_seed_q* u_axi_slave.rdata_q*}

# The dispatch bus and the slot ready and squeeze stages stand mid-column,
# in the west strip and the channel between P1 and P2, within one cycle's
# wire of every partition's row stage, which the placer leaves beside its
# partition's pins. The sequencer's seed stage sits halfway to the north
# strip, beside the lower part of P0. Held in the west strip at the mouth of
# the channel under P0, it left the detailed router 900 violations there
# (top run 51); with the rows held in regions as well, or the bus at the
# north end of the strip, global routing overflowed along the strip (top
# runs 38 to 50). bus_valid_q stays free, because each of its bits feeds one
# row only.
register_region bus_stage [list \
  [list $core_x0 [expr {$middle - 20}] $strip_east [expr {$middle - 2.5}]] \
  [list $strip_east $channel_low [expr {$strip_east + 40}] $channel_high]] \
  {bus_*_q* slot_ready_q* slot_squeezes_q*} bus_valid_q*
set partition_y [lindex $::top_plan(partition.y) 0]
register_region seed_dispatch [list \
  [list $core_x0 [expr {$partition_y + 5}] $strip_east [expr {$partition_y + 65}]]] \
  {u_sequencer.dispatch_seed_q*}

# The prime table's read register takes the 64 to 1 multiplexer over the
# table's 2,048 registers, which fill the north strip. Left free, the placer
# pulled it 100 um down the west strip towards the decide stage, and the
# multiplexer's output wires missed by 163 ps. It is held in the north strip
# between the job queue and the seed table, beside issued_prime_q.
set lookup_x0 [expr {$::top_plan(macros.fakeram7_128x64.x) + $::top_plan(macros.fakeram7_128x64.width) + $::top_plan(macros.halo)}]
set seed_pins [expr {$::top_plan(macros.fakeram7_64x256.x) - $::top_plan(macros.halo)}]
set lookup_x1 [expr {$seed_pins - 18.0}]
register_region prime_lookup [list [list $lookup_x0 $column_top $lookup_x1 $core_y1]] \
  {u_sequencer.prime_lookup_*}

# The seed table's write registers drive the macro's pins alone, so they
# stand beside them, and the hold padding that the macro needs stays short.
# In 8 um beside the pins, with the read data leaving the same edge, global
# routing overflowed there (top run 42), so they take 18 um.
set seed_y0 $::top_plan(macros.fakeram7_64x256.y)
register_region seed_write [list [list $lookup_x1 $seed_y0 $seed_pins $core_y1]] \
  {u_seed_table.write_*}
