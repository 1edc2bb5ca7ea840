Both levels, laid out again with the RTL comparison's registers paired
======================================================================

The ring output run (*Both levels, laid out again with the directory's early
ring output writes*) left the top's RTL comparison failing: 5 registers of the
RTL and 5 of the final netlist without a partner, all bits of the directory
share's age matrix, and 81 registers and ``mesh_tx_flit[287]`` unproven. It
left the top 23.3 ps short of setup at SS, on paths from tile 0's northbound
ring output into the bridge's arrival position, and the tile 0.020% and 0.035%
over its drop share. This run lays out both levels again from the RTL and flow
below: the tile at 10 threads, the top to placement at 5 threads beside it and
from its clock tree on at 12 threads.

Changes
-------

======================================  =======  ==============================================================
Change                                  Commit   Reason
======================================  =======  ==============================================================
The inject queue's age matrix is a      67015db  Yosys read the unpacked array as a memory and, since the
packed array; the mesh port sets the             directory share writes its free entry early, joined its rows
valid bit and reservation field of               into two 8-bit words named ``older[0][4]`` and so on; the
``mesh_tx_flit`` after its transmit              valid bit's flop only ever loaded a 1 and was removed by
register                                         synthesis
Tile flow: ``ring_nb_out`` gets 20 ps   d56871d  tile 0's northbound ring output starts the top's worst paths,
less than its budget in the flow's own           and the tile's outputs used all but 4.0 ps of their budget
sessions (``flow_budgets``), not in
the views or sign-off
Top tree: the bridge band's gate        267cae2  the tree stage's estimate against sign-off's extraction of the
groups are padded one pad (30 ps) past           ring output run: the bridge band's gate groups came 12.5 ps
the balancing target                             later, the SRAM and north bands' about 53 ps later, so the
                                                 bridge's gated registers sat about 50 ps before the port
                                                 registers' mean
Timing ECO and mend: a legalization     373be90, the timing ECO stopped three times, below
with every cell free and a wider reach  352e483,
where the locked cells leave a delay    ec947a5
cell no site; overflow allowed in the
incremental global route
======================================  =======  ==============================================================

The bench (``tb/run_bench.sh``) passes all 13 runs on the RTL of 67015db.
Before the layout, ``signoff run --only rtl`` on a copy of the top's
configuration that names the placed database (``build/rtlcheck_place.toml``,
not committed) passed the outputs and registers in 121 s and asked for the two
RTL comparison rows of ``signoff/pending`` to be removed.
