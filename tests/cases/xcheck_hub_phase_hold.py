# Deliberate test bug for the four-state check of the top: in a copy of the
# ASAP7 netlist the framer's phase flop, which drives ro_valid and which
# synthesis names after it, holds its value through a core reset instead of
# clearing, as if its reset had been left out of the RTL.
# tests/xcheck/run.sh --bad-hub applies this and must still report the outputs.

import re
import sys

path = sys.argv[1]
with open(path) as file:
    text = file.read()


def flop(prefix):
    pattern = (r"DFFHQN\w+\s+\\" + re.escape(prefix) + r"\$\S*\s*\(\s*"
               r"\.CLK\([^)]*\),\s*\.D\((?P<data>[^)]*)\),\s*\.QN\((?P<output>[^)]*)\)\s*\);")
    matches = list(re.finditer(pattern, text))
    if len(matches) != 1:
        sys.exit(f"xcheck_hub_phase_hold: {len(matches)} flops named {prefix} in {path}")
    return matches[0]


phase = flop("u_readout.u_framer.ro_valid")
reset = flop("u_core_reset.rst_readout")

# D = D_old | (reset & phase), where both flops only have inverted outputs
held = f"""  wire phase_held;
  wire phase_next;
  NOR2x1_ASAP7_75t_R phase_hold_gate (
    .A({reset['output']}),
    .B({phase['output']}),
    .Y(phase_held)
  );
  OR2x2_ASAP7_75t_R phase_hold_merge (
    .A({phase['data']}),
    .B(phase_held),
    .Y(phase_next)
  );
"""
line = text.rfind("\n", 0, phase.start()) + 1
rewired = phase.group(0).replace(f".D({phase['data']})", ".D(phase_next)")
text = text[:line] + held + text[line:phase.start()] + rewired + text[phase.end():]

with open(path, "w") as file:
    file.write(text)
print("xcheck_hub_phase_hold: the framer's phase holds through the core reset")
