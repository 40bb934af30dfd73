# clock tree: slvt buffers, since the insertion counts against the cap at every level; wires estimated on m5
export CTS_ROOT_BUFFER := BUFx12_ASAP7_75t_SL
export CTS_BUFFERS := BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12_ASAP7_75t_SL
export CTS_WIRE_LAYER := M5
export RAM_CLOCK_BUFFER := BUFx8_ASAP7_75t_SL
export RAM_CLOCK_DELAY := BUFx4_ASAP7_75t_SL

# clock gates drive the root buffer of their own tree, which the smallest gate does slowly
export GATE_CELL := ICGx2_ASAP7_75t_R

# delay on the clock of gates whose enable is late
export GATE_DELAY_CELL := BUFx4_ASAP7_75t_L
export GATE_DELAY_STEP_PS := 25
export GATE_DELAY_MOST_PS := 50

# hold: the kit's delay cells, which the flow bars elsewhere
export HOLD_CELLS := */HB*xp67_ASAP7_75t_L */HB*xp67_ASAP7_75t_R
export RAM_DELAY_CELL := HB2xp67_ASAP7_75t_R
export RAM_DELAY_PS := 45

# post-route eco on the extracted wires: register clock pins are held 5 ps under sign-off's 60 ps at the typical
# corner, since the resized drivers' nets are routed again; clock drivers grow along these sizes
export ECO_CLOCK_SLEW_PS := 55
export ECO_CLOCK_BUFFERS := BUFx4 BUFx8 BUFx12 BUFx16f BUFx24
export ECO_CLOCK_GATES := ICGx2 ICGx3 ICGx4 ICGx5

# setup margin of the eco's repair, which times unchanged nets on their extracted wires and only the nets that it
# changes on their global route
export ECO_SETUP_MARGIN_PS := 10
# buffer that splits a long net whose far loads stay over the slew limit once their driver has grown
export ECO_SLEW_BUFFER := BUFx4f_ASAP7_75t_R
# slew that the eco's own slew steps aim at, under the 320 ps of the Liberty files: routing every net again after the
# slice's first eco round put 17 loads over 320 ps that the round had left under it (worst 330.6 ps)
export ECO_SLEW_LIMIT_PS := 290

# hold margin of the eco's hold sessions, which time the changed nets on placement estimates and the others on
# their extracted wires; corners and modes in the order of the sessions, each reading the database that the one
# before wrote. a margin of 10 ps took 3,566 hold buffers at the fast corner in the functional mode alone, nearly all
# on scan inputs that sign-off passes with a few ps to spare
export ECO_HOLD_MARGIN_PS := 3
export HOLD_SETUP_MARGIN_PS ?= 0
# functional setup slack at the slow corner under which an endpoint's shift-mode hold is not repaired: a hold buffer
# sized at the fast corner takes about twice its delay at the slow one
export ECO_SHIFT_SETUP_GUARD_PS := 250
ECO_HOLD_SESSIONS := slow+fast:func slow+typical:func fast:lite typical:lite fast:shift typical:shift slow:shift
