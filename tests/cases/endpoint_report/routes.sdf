(DELAYFILE
  (SDFVERSION "3.0")
  (DESIGN "top")
  (VENDOR "nextpnr")
  (DIVIDER /)
  (TIMESCALE 1ps)
  (CELL
    (CELLTYPE "top")
    (INSTANCE )
    (DELAY
      (ABSOLUTE
        (INTERCONNECT \$gbuf\$clk_a/CLKO u_a.count_TRELLIS_FF_Q/CLK (0:0:0) (0:0:0))
        (INTERCONNECT \$gbuf\$clk_a/CLKO u_a.total_TRELLIS_FF_Q/CLK (0:0:0) (0:0:0))
        (INTERCONNECT \$gbuf\$clk_b/CLKO u_b.phase_TRELLIS_FF_Q/CLK (0:0:0) (0:0:0))
        (INTERCONNECT \$gbuf\$clk_b/CLKO u_b.hold_TRELLIS_FF_Q/CLK (0:0:0) (0:0:0))
        (INTERCONNECT u_a.count_TRELLIS_FF_Q/Q u_a.count_LUT4_A/A (800:900:1000) (800:900:1000))
        (INTERCONNECT u_a.count_TRELLIS_FF_Q/Q u_a.next_LUT4_Z/B (1800:1900:2000) (1800:1900:2000))
        (INTERCONNECT u_a.count_TRELLIS_FF_Q/Q u_a.total_TRELLIS_FF_Q/LSR (2800:2900:3000) (2800:2900:3000))
        (INTERCONNECT u_a.count_LUT4_A/F u_a.next_LUT4_Z/A (400:450:500) (400:450:500))
        (INTERCONNECT u_a.count_LUT4_A/F u_b.hold_TRELLIS_FF_Q/CE (600:650:700) (600:650:700))
        (INTERCONNECT u_a.next_LUT4_Z/F u_a.total_TRELLIS_FF_Q/DI (200:250:300) (200:250:300))
        (INTERCONNECT u_b.phase_TRELLIS_FF_Q/Q u_b.phase_LUT4_A/A (3800:3900:4000) (3800:3900:4000))
        (INTERCONNECT u_b.phase_LUT4_A/F u_b.hold_TRELLIS_FF_Q/DI (1400:1450:1500) (1400:1450:1500))
      )
    )
  )
)
