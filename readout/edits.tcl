# READOUT REGISTER
# The control word's load enable, its hold term and the reset are the nets
# that the saturation flag's next state already reads (an AO32: A3 is the
# control-word write, B2 is neither reset nor write). The data bit comes in
# inverted from its input register.
set saturation [eco_inst {u_regs.saturation$_SDFFE_PP0P_}]
set next_state [eco_driver [eco_net $saturation D]]
set control_write [eco_net $next_state A3]
set hold [eco_net $next_state B2]
set data_low [eco_net [eco_inst {dist_data_q[17]$_DFF_P_}] QN]
set reset [eco_net [eco_inst {rst_n_q$_DFF_P_}] QN]

# The flop stands beside the logic it reads. Its QN output gives the
# inverse of readout, so the load mux forms the inverse of the next state
# (an AO22) and a NOR2 with the reset gives the next state itself.
set near [eco_middle [list $next_state [eco_driver $control_write] [eco_driver $data_low]]]
set flop [eco_spare SDFHx1 $near]
set readout_low [eco_net $flop QN]
set mux [eco_spare AO22x1 [eco_middle [list $flop]]]
set mux_net [eco_new_net eco_readout_mux]
eco_connect $mux A1 $control_write
eco_connect $mux A2 $data_low
eco_connect $mux B1 $hold
eco_connect $mux B2 $readout_low
eco_connect $mux Y $mux_net
set load [eco_spare NOR2x1 [eco_middle [list $flop]]]
set next_net [eco_new_net eco_readout_next]
eco_connect $load A $mux_net
eco_connect $load B $reset
eco_connect $load Y $next_net
eco_connect $flop D $next_net

# FLAGGED DECISION
# Synthesis folded capture_flagged into one OR4 of the inverted valid,
# held_search, pass_y and pass_x terms, ahead of the status and length
# registers. Its held_search input takes !held_search | readout instead, a
# NAND2 of held_search and the flop's QN, so status, length and map
# read-back all follow.
set pass_x [eco_net [eco_inst {u_result.pass_x$_DFFE_PP_}] QN]
set decision ""
foreach iterm [$pass_x getITerms] {
  if {[string match OR4* [[[$iterm getInst] getMaster] getName]]} { set decision [$iterm getInst] }
}
if {$decision eq ""} { error "eco: no OR4 reads pass_x" }
set search_low [eco_net [eco_inst {u_projection.held_search$_DFFE_PP_}] QN]
if {[eco_net $decision B] ne $search_low} { error "eco: [$decision getName]/B does not read held_search" }
set search ""
foreach iterm [$search_low getITerms] {
  if {[string match INV* [[[$iterm getInst] getMaster] getName]] && ![$iterm isOutputSignal]} {
    set search [eco_net [$iterm getInst] Y]
  }
}
if {$search eq ""} { error "eco: no inverter gives held_search" }
set term [eco_spare NAND2x1 [eco_middle [list $decision]]]
set term_net [eco_new_net eco_readout_term]

# The flop's output crosses the engine to the result unit. Beyond 40 um it
# goes through a spare buffer at the nearest group to the middle.
set readout_far $readout_low
if {[eco_distance $flop $term] > 40.0} {
  set buffer [eco_spare BUFx4 [eco_middle [list $flop $term]]]
  set readout_far [eco_new_net eco_readout_far]
  eco_connect $buffer A $readout_low
  eco_connect $buffer Y $readout_far
}
eco_connect $term A $search
eco_connect $term B $readout_far
eco_connect $term Y $term_net
eco_connect $decision B $term_net
puts [format "ECO readout: register %s, decision %s through %s, %.1f um apart" \
  [$flop getName] [$decision getName] [$term getName] [eco_distance $flop $term]]
