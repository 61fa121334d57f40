# ==============================================================================
# top_cts.py : the top's clock tree stage under OpenROAD's Python interpreter
# ==============================================================================
#
# The tree builder clusters a clock net's registers under leaf buffers only
# when the net has more than 200 of them (a constant of its H-tree builder);
# below that, the H-tree splits the net until a branch has at most its leaf
# limit of registers, 15 by default. The shaper's 32 gated level clocks have
# 28 registers each, so the clustering options of top_clock_tree.tcl never
# reach them: each got two leaves of 13 to 16 registers over about 25 x 35 um,
# and 20 of their clock pins reached 91.9 ps of slew at TT after routing
# (limit 60 ps, run top 15). No Tcl command sets the leaf limit; the tree
# builder's parameters are open to Python, so this driver reads the stage's
# input, sets the limit and runs top_clock_tree.tcl in the same session. A
# Tcl error in the stage fails this script.

import os
import sys

from openroad import Design, Tech

# At 8, the level clocks' register pins read at most 36 ps at SS at global
# route on the placement of run top 15, against 85 ps at the default of 15.
# The limit is set here rather than in the configuration, which every stage
# from the power grid on reads.
LEAF_SINKS = 8

tech = Tech()  # held for the session: the design refers to it
design = Design(tech)
design.readDb(os.environ["TOP_INPUT"])

parms = design.getTritonCts().getParms()
parms.setNumMaxLeafSinks(LEAF_SINKS)
print(f"qm_top: clock tree leaf limit {parms.getNumMaxLeafSinks()} registers", flush=True)

script = os.path.join(os.path.dirname(os.path.abspath(__file__)), "top_clock_tree.tcl")
failed = design.evalTclString(f"catch {{source {script}}} ::qm_message ::qm_options")
if failed != "0":
    print(design.evalTclString("dict get $::qm_options -errorinfo"), file=sys.stderr, flush=True)
    sys.exit(1)
sys.exit(0)
