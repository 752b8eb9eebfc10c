# Worst slack per pipeline stage

source flow/signoff_session.tcl
if {$corner ne "slow"} { flow_fail "the stage table is timed at the slow corner" }

# Stages of each unit, by the RTL names of the registers that close them.
# A name has its bit and slot indices and its copy number dropped, and it
# may match the patterns of one stage only.
set stages {
  {boundary cell} {
    {frame phase and multiplier selects} {phase_q *_select_q}
    {operand read for stage 1} {operand_q k_exponent_q q_drop_q half_q u_old_q}
    {stage 1: p, k, q and row sum} {east_* *_2}
    {stage 2: new u} {*_3 g_slot.u_value}
    {stage 3: reciprocal seed and n} {*_4 recip_slot}
    {stage 4: new 1/u and outgoing weight} {g_slot.recip_* next_weight_*}
    {saturation flags} {saturation_* u_saturation_*}
  }
  {internal cell} {
    {frame phase and operand selects} {phase_q *_select_q subtract_q first_r_q second_a_q second_q_q}
    {operand read} {u_read_q factor_q}
    {multiply-add, first cycle} {first_result_q east_sum}
    {multiply-add, second cycle} {g_slot.u_value down_data}
    {row passed east and south} {held_* east_valid east_rotation east_k down_valid south_*}
    {saturation flags} {saturation_* u_saturation_* result_written_q x_written_q result_slot_q result_clamp_q x_clamp_q}
  }
  {rescale unit} {
    {factor registers} {factor_q_* q_factor_q}
    {Q-pass factor: square of f and delay line} {factor_square square_normal g_mantissa g_target g_valid}
    {Q-pass factor: product with u} {check_low check_high}
    {Q-pass factor: sum of the halves} {check_full}
    {Q-pass factor: 2 - u f^2} {correction}
    {Q-pass factor: product with f} {corrected_full}
    {square root: input} {u_rsqrt.value u_rsqrt.target u_rsqrt.stage_valid}
    {square root: normalize} {u_rsqrt.normal*}
    {square root: seed} {u_rsqrt.seed*}
    {square root: square the seed} {u_rsqrt.square_*}
    {square root: round the square} {u_rsqrt.square u_rsqrt.rounded_*}
    {square root: scale} {u_rsqrt.scaled_*}
    {square root: Newton term} {u_rsqrt.newton*}
    {square root: refine} {u_rsqrt.refined_*}
    {square root: result} {u_rsqrt.out_*}
    {Q column collection and write} {q_hold q_write_*}
    {column multiplier: round the sum} {gen_column.u_column.short_* gen_column.u_column.stage_valid}
    {column multiplier: product} {gen_column.u_column.product*}
    {column multiplier: exponent shift} {gen_column.u_column.scaled_*}
    {column multiplier: result} {gen_column.u_column.out_*}
    {lane deskew} {lane*_delay}
    {slot state} {held_*}
    {read requests} {own_* accumulate_request read_out_request request_*}
    {read returns} {accumulate_return read_out_return return_*}
    {eigenvectors: input} {u_accumulator.vector u_accumulator.column u_accumulator.first u_accumulator.row
                           u_accumulator.tag u_accumulator.stage_valid}
    {eigenvectors: products} {u_accumulator.product}
    {eigenvectors: sum} {u_accumulator.total}
    {eigenvectors: result} {u_accumulator.out_*}
    {saturation flags} {saturated array_saturated}
    {solution output} {fin_*}
  }
}

proc stage_of {unit register} {
  set found {}
  foreach {stage patterns} [dict get $::stages $unit] {
    foreach pattern $patterns {
      if {[string match $pattern $register]} {
        lappend found $stage
        break
      }
    }
  }
  if {[llength $found] > 1} { flow_fail "$unit register $register matches the stages [join $found {, }]" }
  return [lindex $found 0]
}

# Keep the worst register of each stage, with the registers in no stage apart
set worst [dict create]
set unplaced [dict create]
set timed 0
foreach pin [all_registers -edge_triggered -data_pins] {
  if {[get_property $pin lib_pin_name] ne "D"} continue
  set name [get_full_name $pin]
  set name [string range $name 0 [expr {[string last / $name] - 1}]]
  if {![regexp {^(u_array\.u_(bc|ic)[0-9]+|u_rescale)\.(.*)$} $name -> prefix kind register]} continue
  set unit [dict get {bc "boundary cell" ic "internal cell" {} "rescale unit"} $kind]
  regsub {\$.*$} $register {} register
  set bit_name $prefix.$register
  regsub -all {\[[0-9]+\]} $register {} register
  regsub {_copy[0-9]+$} $register {} register
  set slack [get_property $pin slack_max]
  if {$slack eq "" || $slack eq "INF" || $slack > 1e20} continue
  incr timed
  set stage [stage_of $unit $register]
  if {$stage eq ""} {
    dict lappend unplaced $unit $register
    set stage "registers in no stage"
  }
  set key [list $unit $stage]
  if {![dict exists $worst $key] || $slack < [lindex [dict get $worst $key] 0]} {
    dict set worst $key [list $slack $bit_name]
  }
}
if {$timed == 0} { flow_fail "no register of the array or the rescale unit was timed" }
dict for {unit names} $unplaced {
  puts "FLOW $unit registers in no stage: [lsort -unique $names]"
}

# Write the table in stage order
set path $build/stage_slack.rst
file mkdir [file dirname $path]
set handle [open $path w]
puts $handle "Worst setup slack per pipeline stage"
puts $handle "===================================="
puts $handle ""
puts $handle "The table gives the worst setup slack of each pipeline stage of the"
puts $handle "boundary cell, the internal cell and the rescale unit, at the slow corner"
puts $handle "in functional mode. A stage is given by the registers that close it, and"
puts $handle "its row names the worst of them over every cell of the type. Paths"
puts $handle "through the SRAMs are estimates, because their timing views are typical"
puts $handle "only."
puts $handle ""
puts $handle "``make stage-slack`` (``flow/stage_slack.tcl``) generates this file from"
puts $handle "the sign-off run in ``$signoff_out`` (verdict $signoff_verdict, ``$layout_name.def`` with"
puts $handle "SHA-256 prefix $signoff_layout). It times the routed netlist that the run"
puts $handle "read with the run's own slow-corner parasitics, and it stops unless its"
puts $handle "worst slack over the whole design equals the run's worst functional setup"
puts $handle [format "slack at SS, %.1f ps." [dict get $signoff_worst setup]]
puts $handle ""
puts $handle ".. list-table::"
puts $handle "   :header-rows: 1"
puts $handle ""
puts $handle "   * - unit"
puts $handle "     - stage"
puts $handle "     - worst register"
puts $handle "     - slack (ps)"
set rows 0
foreach unit [dict keys $stages] {
  foreach stage [concat [dict keys [dict get $stages $unit]] [list "registers in no stage"]] {
    if {![dict exists $worst [list $unit $stage]]} continue
    lassign [dict get $worst [list $unit $stage]] slack register
    puts $handle "   * - $unit"
    puts $handle "     - $stage"
    puts $handle "     - ``$register``"
    puts $handle "     - [format %.1f $slack]"
    incr rows
  }
}
close $handle
puts "FLOW wrote $path with $rows stages"
