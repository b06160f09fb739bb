// Revision B logic over revision A nets

// Priority toggle in tg_fetch
module toggle_change (
  input  wire prio,
  input  wire conflict,
  input  wire prio_toggle,
  output wire leader,
  output wire prio_toggle_next
);
  assign leader = prio ^ prio_toggle;
  assign prio_toggle_next = prio_toggle ^ conflict;
endmodule

// STATUS.OUTSIDE in tg_regs
// status_kept is the next state that revision A gives status[5], which holds it and takes the clear. read_kept is
// the active-low term of revision A's read word that the STATUS bit joins, and status_or_irq_en_n the low-active
// decode of addresses 0x008 and 0x00C; address bit 2 then picks STATUS.
module outside_change (
  input  wire outside_lane_0,
  input  wire outside_lane_1,
  input  wire core_hold_n,
  input  wire event_delayed,
  input  wire event_stretched,
  input  wire status_kept,
  input  wire status_outside,
  input  wire status_or_irq_en_n,
  input  wire araddr_2,
  input  wire read_kept,
  output wire event_delayed_next,
  output wire event_stretched_next,
  output wire status_next,
  output wire read_kept_next
);
  wire pulse = outside_lane_0 | outside_lane_1;

  // Stretch the event and set the bit
  assign event_delayed_next = pulse;
  assign event_stretched_next = pulse | event_delayed;
  assign status_next = status_kept | (event_stretched & core_hold_n);

  // Read the bit at STATUS
  assign read_kept_next = read_kept & ~(status_outside & ~status_or_irq_en_n & ~araddr_2);
endmodule
