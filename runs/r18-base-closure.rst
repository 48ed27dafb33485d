R18 base closure
================

R18 is one whole run of the sign-off command with the release bars (``--release``) on the base
revision at commit 768bb69, on the layout of R16, which make rebuilt from the same RTL (commit
470c5a7) and equals R12's. It ran on 8 cores in 46 minutes and ends:

::

  PASS  bench        16 of 16      PASS  coverage      3 of 3       PASS  mutants       2 of 2
  PASS  slack        48 of 48      PASS  drc           3 of 3       PASS  lvs           7 of 7
  PASS  ir            2 of 2       PASS  goals         3 of 3       PASS  record       17 of 17
  SIGNOFF PASS l1pf: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The goals now include the outline, ``die_area_um2`` at most 27,044 um2, which the die of
27,043.6 um2 meets. Every figure of the record equals that of R15 within its tolerance. The
release bars, under which an open item fails, were met with no pending row for the base.

What changed since R15
----------------------

The bench gained the directed cases of the open review rows, each compared with the reference
model and each seen to fail once on a bad input (the design review gives the run and the
injected fault of each):

- DR-6 in the scale run, DR-14 in the pair run, DR-11 in the credit and spatial runs, DR-12 and
  DR-20 in the credit run, DR-21 in the reset run and DR-22 in the stream run;
- directed cases for the surviving mutants of R15, in the regs, reset and accuracy runs.

The DR-12 case showed that a stalled channel holds 19 candidates, where the interface
specification said 18: the filter's S6 stage keeps a head that has left the queue. The
specification was corrected (DR-45) and the RTL kept, because the hold costs nothing and the
queue's drop rule is unchanged. No other run found an RTL fault, so the base RTL is unchanged
since commit 470c5a7 and the layout needed no rebuild.

Mutants
-------

The mutant check caught 28 of 30 drawn mutants over all modules and 20 of 20 in control logic,
against 27 of 30 and 15 of 20 in R15.

.. list-table::
   :header-rows: 1

   * - Mutant
     - R15
     - R18
   * - acknowledge synchronizer's first stage not reset
     - survived
     - caught by the reset run (DR-21): an access at the third fabric edge after the release
       ends with ERROR
   * - ``ISSUED_L1`` pending increment not cleared by ``COUNTER_CLEAR``
     - survived
     - caught by the regs run: a clear among paired transfers on both channels
   * - three mutants of the coalescing buffer's eviction order (an age comparison inverted, an
       eviction candidate that ignores older entries, a written flag inverted)
     - survived
     - caught by the accuracy run's buffer order plans
   * - same-cycle merge of two increments of one PC (filter banks 2 and 3)
     - survived
     - caught by the accuracy run
   * - ``COUNTER_CLEAR`` decoded during table clearing (``l1pf_cfg_regs`` line 202)
     - survived
     - survives
   * - table clearing writes age 1 in bank 0
     - survived
     - survives

The two survivors change nothing that the interface specification lets a port, a register or
a counter show:

- The clear mutant lets a ``COUNTER_CLEAR`` write that the core decodes during table clearing
  clear the counters. Such a request reaches the core only in the first cycles of clearing and
  ends with ERROR. Every counter is already 0 from the core reset then, and nothing can count
  until clearing ends, because observations are ignored, both channels are idle and the
  queues, filter and buffers are empty. The term keeps the clear in line with the other
  register writes, which ``access_error`` and the register gating already block, so it does
  not serve the function and no output depends on it.
- The age mutant changes the value that table clearing writes into the ages of bank 0. An age
  is read only through a tag hit on a valid allocation entry. Clearing leaves every entry
  invalid, an entry becomes valid only at its first write-back, which is a replacing slot, and
  that write-back always writes the age. The cleared value is therefore overwritten before any
  slot reads it. The clearing write gives the 256 age flops a defined value after a core
  reset, as the specification's list of cleared state asks, and serves nothing at the ports.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - R15
     - R18
   * - setup slack, SS
     - +22.6 ps
     - +22.6 ps
   * - hold slack, FF
     - +10.3 ps
     - +10.3 ps
   * - cells at synthesis
     - 59,825
     - 59,813 (the command's count)
   * - power, workload at TT
     - 91.1 mW
     - 91.1 mW
   * - static drop, worst rail
     - 1.04%
     - 1.04%
   * - coverage, lines and branches
     - 99.7%, 98.4%
     - 99.7%, 98.4%
   * - mutants, all and control
     - 27 of 30, 15 of 20
     - 28 of 30, 20 of 20

``make own-checks`` passed on the same layout, rebuilt from the same commit after the run
because the flow's make include had changed: the floorplan check, the four-state reset run,
the scan shift through all eight chains (1,422 and 1,423 flops), the clock report (register
skew 39.4 ps at SS and 22.8 ps at FF) and the SLVT share (4.43%). The rebuilt layout equals
R16's, as the flow repeats exactly at pinned thread counts.
