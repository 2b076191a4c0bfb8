import re
import sys
from pathlib import Path

work = Path(sys.argv[1])
STATES = ["OFF", "UP_WAIT", "RESET", "CLEAR", "SERVING", "DRAIN", "DOWN_WAIT"]
COLUMNS = ["rst_n", "pwr_good", "u_release13.pwr_req_q", "u_release13.state", "u_release13.rail_on",
           "clamp_open", "clamp_open_release12"]


def state_name(value):
    return STATES[value] if value < len(STATES) else str(value)


def verdict(status, reason):
    print(f"CLAMP CONTRACT {status}: {reason}")
    sys.exit(0 if status in ("PROVED", "COVERED") else 1)


def read_trace(vcd_file):
    tokens = vcd_file.read_text().split()
    codes = {}
    scope = []
    position = 0
    while tokens[position] != "$enddefinitions":
        token = tokens[position]
        if token == "$scope":
            scope.append(tokens[position + 2])
        elif token == "$upscope":
            scope.pop()
        elif token == "$var":
            path = ".".join(scope[1:] + [tokens[position + 4]])
            if path in COLUMNS:
                codes.setdefault(tokens[position + 3], []).append(path)
        position += 1
    missing = [name for name in COLUMNS if not any(name in paths for paths in codes.values())]
    if missing:
        verdict("FAILED", f"the trace {vcd_file} has no signal {' '.join(missing)}")

    # One solver step is 10 time units, with the clock edge at 5.
    steps = []
    values = {}
    time = None
    vector = None
    for token in tokens[position + 2:]:
        if token.startswith("#"):
            if time is not None and time % 10 == 0:
                steps.append(dict(values))
            time = int(token[1:])
        elif token.startswith("b"):
            vector = token[1:]
        elif token in codes:
            for path in codes[token]:
                values[path] = int(vector, 2)
        elif token[0] in "01" and token[1:] in codes:
            for path in codes[token[1:]]:
                values[path] = int(token[0])
    if time is not None and time % 10 == 0:
        steps.append(dict(values))
    return steps


# STATUS
status_file = work / "status"
if not status_file.exists():
    verdict("FAILED", f"no status in {work}: the solver did not finish")
status = status_file.read_text().split()[0]
log = (work / "logfile.txt").read_text()

if status == "PASS" and "mode cover" in (work / "config.sby").read_text():
    reached = re.findall(r"reached cover statement \S+\.(\w+) at \S+ step (\d+)", log)
    for place, step in reached:
        print(f"cover {place} reached in step {step}")
    if not reached:
        verdict("FAILED", "no cover was reached")
    verdict("COVERED", f"{len(reached)} covers reached under the contract")
if status == "PASS":
    engines = ", ".join(re.findall(r"summary: engine_\d+ \(([^)]*)\) returned PASS", log))
    verdict("PROVED", f"clamp_open of release 1.3 equals that of release 1.2 under the regulator's contract ({engines})")
if status != "FAIL":
    verdict("FAILED", f"the solver ended with {status}, so the proof is undecided")

# COUNTEREXAMPLE
traces = sorted(work.glob("engine_*/trace.vcd"))
if not traces:
    verdict("FAILED", "the proof failed without a counterexample trace")
steps = read_trace(traces[0])
print("step  " + "  ".join(COLUMNS))
for step, values in enumerate(steps):
    shown = [state_name(values[name]) if name.endswith("state") else str(values[name]) for name in COLUMNS]
    print(f"{step:4d}  " + "  ".join(f"{value:>{len(name)}}" for value, name in zip(shown, COLUMNS)))

events = []
for step in range(1, len(steps)):
    before, now = steps[step - 1], steps[step]
    state = state_name(now["u_release13.state"])
    request = before["u_release13.pwr_req_q"], now["u_release13.pwr_req_q"]
    if now["pwr_good"] and not before["pwr_good"] and not any(request):
        events.append(f"pwr_good rose at step {step} in {state} with pwr_req low")
    if before["pwr_good"] and not now["pwr_good"] and all(request):
        events.append(f"pwr_good fell at step {step} in {state} with pwr_req high")
differ = [step for step in range(1, len(steps)) if steps[step]["clamp_open"] != steps[step]["clamp_open_release12"]]
if not differ:
    verdict("FAILED", "the proof failed, but the trace shows no step where the clamp enables differ")
last = steps[differ[0]]
verdict("FAILED", f"clamp_open differs at step {differ[0]} in {state_name(last['u_release13.state'])} "
        f"(release 1.3: {last['clamp_open']}, release 1.2: {last['clamp_open_release12']}); "
        + ("; ".join(events) if events else "the contract holds along the trace"))
