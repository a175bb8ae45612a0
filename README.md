<!-- ======================================================================
README.md    Block summary, targets and build
======================================================================= -->

# Celestine-TRE

Celestine-TRE is the frame release engine of one 400GbE test port. It replays
a recorded capture by fetching each frame in release order and laying it on the
line at its recorded time, with every start within one 8-byte block (160 ps)
and no drift. It is one flat ASAP7 block at 1.35 GHz, of about 80,000 cells
and 19 SRAM macros.

The layout picture will be placed here (runs/layout.png) once the first
placement has run.

## Targets

The following table holds the block's targets against the measured results.

| Target                                   | Limit                                   | Measured     |
|------------------------------------------|-----------------------------------------|--------------|
| Setup at SS (0.63 V, 100 C), 5% OCV      | no negative slack                       | not yet run  |
| Hold at SS, TT and FF, func and shift    | no negative slack                       | not yet run  |
| Uncertainty                              | setup 3% of each period, hold 10 ps     | not yet run  |
| Port budgets, core_clk                   | input 300 ps, output 330 ps             | not yet run  |
| Port budgets, line and register ports    | line output 640 ps, register 2.5 ns     | not yet run  |
| Clock skew within each domain            | 60 ps at most                           | not yet run  |
| Insertion delay, core_clk and tx_clk     | 380 ps at most                          | not yet run  |
| SLVT cells                               | 25% of cells at most                    | not yet run  |
| Hold buffers and delay cells             | under 7% of standard-cell area          | not yet run  |
| Static IR drop                           | 3% per rail at most                     | not yet run  |
| Release interval                         | 2.0 core cycles at most                 | not yet run  |
| Line rate, 64-byte frames                | 400 Gb/s at least                       | not yet run  |
| Cell count                               | near 80,000                             | not yet run  |
| Die                                      | 2:1, 66% starting utilization           | not yet run  |

## Documents

The documents in doc/ are the Celestine-TRE Interface Datasheet, the
Celestine-TRE Specification, the Celestine-TRE Design Review and the
Celestine-TRE Integration Notes. Runs that decided something are recorded in
runs/.

## Building

The Makefile runs every step from the checkout. Build outputs go under build/.

| Target            | Step                                                      |
|-------------------|-----------------------------------------------------------|
| `make model`      | self-tests of the reference model                         |
| `make bench`      | testbench runs on the RTL, through the sign-off command   |
| `make synth`      | synthesis of the block into build/synth/                  |
| `make floorplan`  | floorplan, pins, macros, power grid and scan flip-flops   |
| `make place`      | global and detailed placement with scan stitching         |
| `make signoff`    | full rebuild to GDS and the whole sign-off run            |

## Required tools

The sign-off command `signoff` is required, with its configuration in
signoff/. The flow is OpenROAD-flow-scripts with its ASAP7 platform, found
through `$FLOW_HOME`. The reference model needs Python 3.11. The tools that run
synthesis, place and route, simulation and equivalence checking, with their
versions, are listed in tools/README.rst.

## Status

The design is not signed off. The RTL, constraints and layout are in progress,
and no target above has been measured yet.
