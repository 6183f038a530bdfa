First placement of the full chip
================================

The first placement of the complete RTL (8 lanes, no timing repair in the
place stage) gave, at the slow corner with 5% derates and the locked
uncertainty:

============ ========== ============ =========
clock        WNS (ns)   TNS (ns)     failing
============ ========== ============ =========
core_clk     -8.378     -2,332.0     1,198
ob_clk       -0.487     -0.950       3
ob_clk_div   -3.034     -29.5        16
rd_clk       +5.703     0            0
============ ========== ============ =========

The failing endpoints grouped by start and end unit::

  (core) -> u_buffer_ctl         140   -8.378
  u_corrector -> u_buffer_ctl    114   -6.522
  (core) -> u_bm_solver           24   -5.399
  u_bm_solver -> u_bm_solver     159   -4.474
  (core) -> u_sector_status       63   -3.685
  u_chien_forney -> u_chien_forney 168 -2.983

Three causes were read from the paths:

* A buffer-select register (``decode_buffer``) drove the 3:1 choice of the
  120-bit erasure map, the erasure-locator search and the SRAM write data,
  with a fanout of several hundred buffered as chains of ``sg13g2_buf_1``.
* Control registers in bm_solver (``state``) and chien_forney
  (``searching``) drove every coefficient and lane, 5 to 9 ns of buffer tree
  ahead of the logic, and the solver's discrepancy sum held about 15 XOR
  levels after a mux.
* The place stage ran repair_design with small buffers and no
  repair_timing.

Fixes: the erasure map and count became registers loaded once a sector,
buffer selects became one-hot registers with kept copies, every SRAM input
comes from a register in its port, control registers in the solver and the
search are replicated per coefficient and lane, the discrepancy tree was cut,
and the place stage runs repair_design and repair_timing with buffers up to
``sg13g2_buf_8``. The run table in runs/README.rst gives the placements that
followed.
