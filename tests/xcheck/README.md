# Four-state reset check

The stage's registers and memories power up at random values, and every control register must be brought to a known value by its reset alone. We check that in Icarus, where every flip-flop and memory word starts as X. `run.sh` builds `mau` from the RTL in `design.json` with `mau_xcheck_tb.sv`, a behavioural model of the kit's clock gate (`icg_model.v`) and the macro models. For `fakeram_256x128` and `fakeram_256x64` it reads the kit's models from `$FLOW_HOME` and strips their specify blocks into copies under the work folder, because Icarus can't parse them.

```
tests/xcheck/run.sh                        # the RTL in rtl/
tests/xcheck/run.sh --rtl build/some/copy  # the same check on another copy of the RTL
```

The work folder is `build/xcheck`, or `$XCHECK_BUILD` when set. The script exits with 1 on any failed check and on any failure to build or run, and prints `XCHECK PASS` only when both runs pass.

## What is checked

Both resets fall at 0.1 ns, before the first edge of either clock, with both clocks running, `phv_in_valid` low and the ring input idle (every field 0). The check runs twice, once with the core reset released first and once with the ring reset released first.

| Check | From |
|---|---|
| `phv_out_valid` is 0 or 1, low through the reset, then high exactly seven cycles after each vector | the second `clk` edge after `rst_n` falls |
| `ring_out_valid` is 0 or 1, low through the reset | the second `ring_clk` edge after `ring_rst_n` falls |
| `ring_out_kind`, `_hop`, `_addr` and `_status` are 0 or 1 in every valid word | the same |
| `IDENT` reads 0x4A4D0110, `RING_STATUS` is known and clears, `RING_RESULT` reads 0 | edge *E* + 3 of both domains |
| `COMMAND` and `KEY_SELECT_0`, read through the core, return 0 with status OK | after `RING_STATUS` clears |
| every clock gate has a known enable at each rising edge | edge *E* + 3 of both domains, up to the first vector |

The clock gate check stands in for a pessimism that Icarus lacks. A rising edge through a gate with an X enable loads the registers behind it, where the cell would leave them unknown.

## What is not checked

The 32 vectors at the end run on tables that hold nothing yet (no `INIT`, no instruction), so `phv_out_data` is X and is not checked. Data outputs in general (`phv_out_data`, `ring_out_data` outside the register reads above), scan mode and a reset of one domain while the other runs are covered by the testbench and gate-level runs of sign-off, not here.
