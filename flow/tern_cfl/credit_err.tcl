# Metal-only ECO credit_err (release 1.4)
# CREDIT_ERR, STATUS bit 3: a sticky flag in the clk domain, set at the edge
# at which CREDIT_ERRORS counts a credit error, cleared by a write of 1 to
# STATUS bit 3, with the set winning, and cleared by a clk reset. See the
# plan, section "Release 1.4: metal-only ECO credit_err on the spares".
#
# The start databases are the 7_eco layouts of release 1.3 (run R8).
set eco_start_sums {
  base c89b55fd09edb745622c2aaaf78b5213a8cec8f8c116095abd1da3c7381eda0e
  revb 213d6222a66ba9821426f8691b4139540eeb8e9b8bc905cfdbd224fb9cc5acd2
}

# Spares are taken from the islands nearest the register block's logic that
# the change reads: the STATUS read and write logic and the CREDIT_ERRORS
# gate, where credit_error already ends.
set eco_anchor {
  u_regs.reset_seen$_DFFE_PP_
  u_regs.read_hold[3]$_DFF_P_
  u_regs.g_counter[3].u_gate.u_cell
}

# An x1 spare reaches the 320 ps slew limit at SS at about 20 fF, some
# 120 um of wire; a new net longer than this needs a spare buffer.
set eco_max_fanout_um 100

# Wire is added and trimmed on M2 to M4 alone, and islands in the top core
# row, under the register port's pins, are left out.
set eco_layers {M2 V2 M3 V3 M4}
set eco_pin_clearance_um 5
set eco_trials 6

# Nets of the design, by query
# The synthesized netlist merges credit_error into the enable of the
# CREDIT_ERRORS clock gate and the STATUS write select into RESET_SEEN's next
# state, so each is found as the inputs of one AND group there. Polarities
# follow from the cells: every input of an AND group is 1 when its term is,
# and an input that shares an OR group with a register's QN is the
# complement of its select.
proc eco_signals {} {
  set signals {}

  # credit_error = crd_return & init_done & (outstanding == 0): the AND
  # group of the CREDIT_ERRORS gate's enable whose cone holds crd_return
  set gate [find_inst {u_regs.g_counter[3].u_gate.u_cell}]
  set enable [source_inst [pin_net $gate ENA]]
  set found {}
  dict for {group iterms} [pin_groups $enable] {
    foreach iterm $iterms {
      if {[cone_holds [$iterm getNet] crd_return]} {
        lappend found $group
        break
      }
    }
  }
  if {[llength $found] != 1 || [llength [dict get [pin_groups $enable] [lindex $found 0]]] != 3} {
    error "credit_err: no single three-input credit error term at [$enable getName]"
  }
  set terms [dict get [pin_groups $enable] [lindex $found 0]]
  foreach iterm $terms {
    set net [$iterm getNet]
    if {[cone_holds $net crd_return 0]} {
      set name crd
    } elseif {[cone_holds $net {u_issue.init_done*} 0]} {
      set name init
    } elseif {[cone_holds $net {u_emit.outstanding*} 3]} {
      set name none_out
    } else {
      error "credit_err: [$net getName] at [$enable getName] is not a known term of credit_error"
    }
    dict set signals $name [signal $net "credit_error term at [$enable getName]/[[$iterm getMTerm] getName]"]
  }
  if {[dict size $signals] != 3} {
    error "credit_err: credit_error terms not told apart"
  }

  # STATUS write select: the AND group of RESET_SEEN's next state that
  # holds write data bit 2 and clears the bit; its other two inputs
  set reset_seen [find_inst {u_regs.reset_seen$_DFFE_PP_}]
  set next [source_inst [pin_net $reset_seen D]]
  set write_terms {}
  dict for {group iterms} [pin_groups $next] {
    set data {}
    foreach iterm $iterms {
      if {[cone_holds [$iterm getNet] {u_port.access_wdata\[2\]*} 1]} {
        lappend data $iterm
      }
    }
    if {[llength $data] == 1 && [llength $iterms] == 3} {
      set write_terms [lsearch -all -inline -not $iterms [lindex $data 0]]
      set data_gate [source_inst [[lindex $data 0] getNet]]
    }
  }
  if {[llength $write_terms] != 2} {
    error "credit_err: no STATUS write term in [$next getName]"
  }

  # the clk reset, beside write data bit 2 in that term: a NOR2 of the
  # data's QN and the reset, so that the term is off in reset
  if {[[$data_gate getMaster] getName] ni {NOR2x1_ASAP7_75t_R NOR2x1_ASAP7_75t_L NOR2x1_ASAP7_75t_SL}} {
    error "credit_err: [$data_gate getName] is no NOR2 of write data bit 2 and the reset"
  }
  foreach iterm [signal_inputs $data_gate] {
    if {![cone_holds [$iterm getNet] {u_port.access_wdata\[2\]*} 0]} {
      if {![cone_holds [$iterm getNet] {u_rst_sync.stable*} 12]} {
        error "credit_err: [[$iterm getNet] getName] at [$data_gate getName] is not the clk reset"
      }
      dict set signals rst [signal [$iterm getNet] "clk reset, beside write data bit 2 at [$data_gate getName]"]
    }
  }

  # STATUS read select: in read_hold[2]'s next state it shares an OR group
  # with RESET_SEEN's QN, as its complement; its source is one of the two
  # write terms, and the other is the write access
  set hold2 [find_inst {u_regs.read_hold[2]$_DFF_P_}]
  set reset_seen_qn [pin_net $reset_seen QN]
  set read_select {}
  set frontier [list [source_inst [pin_net $hold2 D]]]
  for {set level 0} {$level < 4 && $read_select eq {}} {incr level} {
    set next_level {}
    foreach inst $frontier {
      dict for {group iterms} [pin_groups $inst] {
        set nets [lmap iterm $iterms {$iterm getNet}]
        if {$reset_seen_qn in $nets} {
          set others [lsort -unique [lsearch -all -inline -not $nets $reset_seen_qn]]
          if {[llength $others] == 1} {
            set read_select [lindex $others 0]
          }
        }
      }
      foreach iterm [signal_inputs $inst] {
        set driver [net_driver [$iterm getNet]]
        if {$driver ne "NULL" && ![[[$driver getInst] getMaster] isSequential]} {
          lappend next_level [$driver getInst]
        }
      }
    }
    set frontier $next_level
  }
  if {$read_select eq {}} {
    error "credit_err: no STATUS read select beside RESET_SEEN in read_hold\[2\]'s next state"
  }
  lassign [source_of $read_select] select inversions
  if {$inversions % 2 != 1} {
    error "credit_err: [$read_select getName] is not the complement of [$select getName]"
  }
  set write_nets [lmap iterm $write_terms {$iterm getNet}]
  if {$select ni $write_nets} {
    error "credit_err: the read select [$select getName] is not a term of the STATUS write select"
  }
  dict set signals status [signal $select "STATUS select, a term of the write select at [$next getName]"]
  dict set signals status_n [signal $read_select "STATUS read select in read_hold\[2\]'s next state, complement"]
  dict set signals write [signal [lindex [lsearch -all -inline -not $write_nets $select] 0] \
    "write access, the other term of the STATUS write select at [$next getName]"]

  # write data bit 3: the register's QN, the complement
  set data3 [find_inst {u_port.access_wdata[3]$_DFF_P_}]
  dict set signals data3_n [signal [pin_net $data3 QN] "QN of access_wdata\[3\], complement"]

  # read_hold[3]'s next state: an AOI21 whose single input B is the port
  # reset term and whose AND group A is the complement of the read value
  set hold3 [find_inst {u_regs.read_hold[3]$_DFF_P_}]
  set d_net [pin_net $hold3 D]
  set driver [net_driver $d_net]
  set value_gate [$driver getInst]
  if {![string match AOI21x* [[$value_gate getMaster] getName]]} {
    error "credit_err: read_hold\[3\]'s D comes from [[$value_gate getMaster] getName], not an AOI21"
  }
  set port_reset [pin_net $value_gate B]
  if {![cone_holds $port_reset {u_rst_port_sync.stable*} 12]} {
    error "credit_err: [$port_reset getName] at [$value_gate getName]/B is not the port reset term"
  }
  dict set signals value_a2 [signal [pin_net $value_gate A2] \
    "part of the read value's complement at [$value_gate getName]/A2, ahead of the port reset term"]
  set ::credit_err_value_gate $value_gate
  return $signals
}

# the change
# flag' = !rst & (credit_error | flag & !(STATUS write & data[3]))
# read value bit 3 |= flag & STATUS read, merged ahead of the port reset
# term: read_hold[3]'s AOI21 takes A2 & !(flag & select) in place of A2.
set eco_flop {flag_n {D next} QN}
set eco_gates {
  {write_n     nand2 {A status B write}                write_n}
  {clear       nor2  {A write_n B data3_n}              clear}
  {hold        nor2  {A flag_n B clear}                   hold}
  {quiet_n     nand2 {A none_out B init}                quiet_n}
  {quiet       inv   {A quiet_n}                        quiet}
  {keep_n      aoi22 {A1 crd A2 quiet B1 hold B2 hi}    keep_n}
  {next        oai22 {A1 keep_n A2 rst}                 next}
  {read_n      oai22 {A1 flag_n A2 status_n B1 value_a2 B2 lo} read_n}
  {read        inv   {A read_n}                         read}
}

# read_hold[3]'s AOI21 takes the new term in place of A2
proc eco_moves {} {
  return [list [list [$::credit_err_value_gate getName] A2 read "read value bit 3 with the flag, ahead of the port reset term"]]
}
