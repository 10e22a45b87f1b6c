# perugia-olt envelope allocation FPGA

Envelope allocation FPGA of a four-port 50G-EPON OLT line card, written in
SystemVerilog for the LFE5U-85F-8BG756 and closed with the open ECP5 flow
(yosys with `read_slang`, nextpnr-ecp5, ecppack). Each of the four port slices
takes frame descriptors from its MAC ASIC over a four-lane LVDS link, queues
them per LLID, grants them to the two channels of its port, packs the grants
into envelopes and returns envelope records over a second LVDS link. A control
block gives the host CPU register access over QSPI.

## Test command

```
bash .ci/run        # installs packages, then runs: make ci
```

`make ci` lints the RTL, runs the unit testbenches and the reference model's
own tests, runs the top-level testbench on short traffic, synthesizes the whole
design and packs it for the device.

Targets outside CI:

| Target | What it does |
|---|---|
| `make pnr SEED=n` | full-size place and route on one seed, figures in `build/pnr/seedn/` |
| `make pnr-seeds` | the committed seed and three others side by side |
| `make model` | the two Murphi protocol models (needs the `rumur` package) |
| `make ooc` | out-of-context timing of each unit |

## Status

The status below is filled in from the runs recorded in `runs/`.
