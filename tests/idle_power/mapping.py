#!/usr/bin/env python3
"""Mapping of simulated signals onto the register names that synthesis gives, on a small made-up level."""

import importlib.machinery
import importlib.util
import os
import sys
import tempfile

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), "..", ".."))
script = sys.argv[1] if len(sys.argv) > 1 else os.path.join(ROOT, "scripts", "idle_power")
loader = importlib.machinery.SourceFileLoader("idle_power", script)
spec = importlib.util.spec_from_loader("idle_power", loader)
idle_power = importlib.util.module_from_spec(spec)
loader.exec_module(idle_power)

DURATION = 1000000


# Simulated nets: each bit gets its own number of toggles, so a register can
# be traced back to the bit whose activity it took
def net(name, toggles):
    return f"   ({name} (T0 {DURATION - toggles * 10}) (T1 {toggles * 10}) (TZ 0) (TX 0) (TB 0) (TC {toggles}))"


nets = []
toggles = {}
for element in range(4):
    for bit in range(4):
        toggles[("credits_q", element, bit)] = 100 + element * 4 + bit
        nets.append(net(f"credits_q[{element}]\\[{bit}\\]", toggles[("credits_q", element, bit)]))
for element in range(2):
    for bit in range(32):
        toggles[("pair_q", element, bit)] = 200 + element * 32 + bit
        nets.append(net(f"pair_q[{element}]\\[{bit}\\]", toggles[("pair_q", element, bit)]))
    toggles[("flag_q", element, None)] = 300 + element
    nets.append(net(f"flag_q[{element}]", toggles[("flag_q", element, None)]))
for element in range(4):
    for bit in range(4):
        toggles[("mem_q", element, bit)] = 700 + element * 4 + bit
        nets.append(net(f"mem_q[{element}]\\[{bit}\\]", toggles[("mem_q", element, bit)]))
for bit in range(4):
    toggles[("count_q", None, bit)] = 400 + bit
    nets.append(net(f"count_q\\[{bit}\\]", toggles[("count_q", None, bit)]))
for bit in range(3):
    nets.append(net(f"state\\[{bit}\\]", 500 + bit))
saif_text = "\n".join(["(SAIFILE", "(DIVIDER / )", "(TIMESCALE 1ps)", f"(DURATION {DURATION})",
                       "(INSTANCE top", " (INSTANCE dut", "  (NET"] + nets
                      + ["  )", "  (INSTANCE g_cell[1]", "   (INSTANCE u_cell", "    (NET",
                         net("acc\\[0\\]", 600), "    )", "   )", "  )", " )", ")", ")"])

# Register names as synthesis writes them, with the simulated bit that each
# must take; None marks a register that must be reported without activity
cases = {
    r"credits_q\[15\]_reg": ("credits_q", 0, 3),
    r"credits_q\[4\]_reg": ("credits_q", 2, 0),
    r"pair_q\[0\]\[3\]_reg": ("pair_q", 0, 3),
    r"pair_q\[0\]\[40\]_reg": ("pair_q", 1, 8),
    r"mem_q\[0\]\[7\]_reg": ("mem_q", 1, 3),
    r"mem_q\[1\]\[5\]_reg": ("mem_q", 3, 1),
    r"flag_q\[1\]_reg": ("flag_q", 1, None),
    r"count_q\[2\]_reg": ("count_q", None, 2),
    r"g_cell\[1\].u_cell/acc\[0\]_reg": 600,
    r"state\[0\]_reg": None,
    r"state\[3\]_reg": None,
    r"spare_q\[0\]_reg": None,
    r"credits_q\[16\]_reg": None,
}
lines = [f"{name} sg13g2_sdfrbp_1 CORE RESET_B,SCD,Q,CLK,D,Q_N,SCE" for name in cases]
lines.append(r"scan_lockup_0_0 sg13g2_dllrq_1 CORE D,GATE_N,RESET_B,Q count_q\[2\]_reg/Q 1")
lines.append(r"scan_lockup_0_1 sg13g2_dllrq_1 CORE D,GATE_N,RESET_B,Q spare_q\[0\]_reg/Q 0")
lines.append("u_gate sg13g2_lgcp_1 CORE GATE,CLK,GCLK")

with tempfile.TemporaryDirectory() as folder:
    saif = os.path.join(folder, "raw.saif")
    names = os.path.join(folder, "instances.txt")
    output = os.path.join(folder, "mapped.saif")
    with open(saif, "w") as stream:
        stream.write(saif_text + "\n")
    with open(names, "w") as stream:
        stream.write("\n".join(lines) + "\n")
    mapped, lockups, unmapped = idle_power.map_activity(saif, "top/dut", names, DURATION, output)
    tree = idle_power.parse(idle_power.tokens(open(output).read()), 0)[0]

errors = []


def activity(path, pin):
    scope = idle_power.find_scope(tree, ["level"] + path)
    if scope is None:
        return None
    values = idle_power.nets_of(scope).get(pin)
    return None if values is None else (values["TC"], values["T1"])


for name, expected in cases.items():
    path = idle_power.unescape(name).split("/")
    found = activity(path, "Q")
    if expected is None:
        if found is not None:
            errors.append(f"{name} took activity {found}, expected none")
        continue
    count = expected if isinstance(expected, int) else toggles[expected]
    if found != (count, count * 10):
        errors.append(f"{name} took {found}, expected {expected} with {count} toggles")
    inverted = activity(path, "Q_N")
    if inverted != (count, DURATION - count * 10):
        errors.append(f"{name} Q_N took {inverted}, expected the inverse of Q")

# The first lockup follows count_q[2] through one inverter; the second has no
# source with activity
count = toggles[("count_q", None, 2)]
if activity(["scan_lockup_0_0"], "Q") != (count, DURATION - count * 10):
    errors.append(f"scan_lockup_0_0 took {activity(['scan_lockup_0_0'], 'Q')}, expected count_q[2] inverted")
expected_unmapped = {r"state\[0\]_reg", r"state\[3\]_reg", r"spare_q\[0\]_reg", r"credits_q\[16\]_reg",
                     "scan_lockup_0_1"}
if {name for name, reason in unmapped} != expected_unmapped:
    errors.append(f"without activity: {sorted(name for name, reason in unmapped)}, expected {sorted(expected_unmapped)}")
if (mapped, lockups) != (9, 2):
    errors.append(f"{mapped} mapped and {lockups} lockups, expected 9 and 2")

for error in errors:
    print(f"FAIL {error}")
for name, reason in unmapped:
    print(f"without activity: {name} ({reason})")
print(f"mapping: {mapped} mapped, {lockups} lockups, {len(unmapped)} without activity, {len(errors)} errors")
sys.exit(1 if errors else 0)
