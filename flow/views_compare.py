# ----------------------------------------------------------------------------
# views_compare.py
# Port slack of the timing model against sign-off
# ----------------------------------------------------------------------------

import argparse
import json
import sys

GROUPS = {
    "adc_in": "ADC inputs",
    "dac_out": "DAC outputs",
    "apb_in": "APB inputs",
    "apb_out": "APB outputs",
    "reset_in": "Resets",
    "scan_in": "Scan inputs",
    "scan_out": "Scan outputs",
}
RC_CORNERS = {"slow": "slow_1p08V_125C", "typ": "typ_1p20V_25C", "fast": "fast_1p32V_m40C"}

parser = argparse.ArgumentParser()
parser.add_argument("--tolerance", type=float, required=True, help="ns")
parser.add_argument("--report", required=True, help="report.json of the sign-off run")
parser.add_argument("--record", help="reStructuredText table of the comparison")
parser.add_argument("runs", nargs="+", help="mode.corner, model slack, sign-off slack, repeated")
options = parser.parse_args()
if len(options.runs) % 3:
    sys.exit("runs come as mode.corner, model file, sign-off file")


def read_slack(path):
    table = {}
    try:
        with open(path) as handle:
            for line in handle:
                if line.startswith("#") or not line.strip():
                    continue
                group, check, slack, port = line.rstrip("\n").split("\t")
                table[(group, check)] = (float(slack), port)
    except OSError as error:
        sys.exit(f"cannot read {path}: {error.strerror}")
    return table


with open(options.report) as handle:
    figures = json.load(handle)["figures"]

rows = []
failures = 0
for index in range(0, len(options.runs), 3):
    run, model_path, signoff_path = options.runs[index:index + 3]
    mode, corner = run.split(".")
    model = read_slack(model_path)
    signoff = read_slack(signoff_path)

    # The session must reproduce the run's own worst slack, or it is not
    # the sign-off analysis
    for check in ("setup", "hold"):
        name = f"{check}_slack_{mode}_{RC_CORNERS[corner]}_ns"
        session = signoff.get(("all", check), (None, None))[0]
        if name not in figures or session is None or abs(figures[name] - session) > 0.0015:
            print(f"sign-off session {run} {check}: {session} against the run's {figures.get(name)} FAIL")
            failures += 1

    for group in GROUPS:
        for check in ("setup", "hold"):
            key = (group, check)
            if key not in model and key not in signoff:
                continue
            if key not in model or key not in signoff:
                side = "model" if key not in model else "sign-off"
                rows.append((group, mode, corner, check, model.get(key), signoff.get(key), None, f"FAIL, no {side} path"))
                failures += 1
                continue
            difference = model[key][0] - signoff[key][0]
            verdict = "ok" if abs(difference) <= options.tolerance + 1e-9 else "FAIL"
            failures += verdict == "FAIL"
            rows.append((group, mode, corner, check, model[key], signoff[key], difference, verdict))
    groups_seen = {row[0] for row in rows if row[1] == mode and row[2] == corner}
    for group in GROUPS:
        if group not in groups_seen:
            rows.append((group, mode, corner, "-", None, None, None, "FAIL, no path on either side"))
            failures += 1

print(f"{'group':<10} {'mode':<11} {'corner':<6} {'check':<6} {'model':>8} {'sign-off':>9} {'ps':>7}  verdict")
for group, mode, corner, check, model, signoff, difference, verdict in rows:
    model_text = f"{model[0]:8.3f}" if model else f"{'-':>8}"
    signoff_text = f"{signoff[0]:9.3f}" if signoff else f"{'-':>9}"
    difference_text = f"{difference * 1000:+7.1f}" if difference is not None else f"{'-':>7}"
    print(f"{group:<10} {mode:<11} {corner:<6} {check:<6} {model_text} {signoff_text} {difference_text}  {verdict}")

if options.record:
    header = ("Group", "Mode", "Corner", "Check", "Model (ns)", "Sign-off (ns)", "Difference (ps)")
    body = []
    for group, mode, corner, check, model, signoff, difference, verdict in rows:
        body.append((GROUPS[group], mode, corner, check,
                     f"{model[0]:+.3f}" if model else "--",
                     f"{signoff[0]:+.3f}" if signoff else "--",
                     f"{difference * 1000:+.1f}" if difference is not None else "--"))
    widths = [max(len(line[column]) for line in body + [header]) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    with open(options.record, "w") as handle:
        handle.write(rule + "\n")
        handle.write("  ".join(text.ljust(width) for text, width in zip(header, widths)).rstrip() + "\n")
        handle.write(rule + "\n")
        for line in body:
            handle.write("  ".join(text.ljust(width) for text, width in zip(line, widths)).rstrip() + "\n")
        handle.write(rule + "\n")

limit = options.tolerance * 1000
if failures:
    print(f"VIEWS CHECK FAIL: {failures} of the comparisons exceed {limit:.0f} ps or miss a side")
    sys.exit(1)
print(f"VIEWS CHECK PASS: every group within {limit:.0f} ps of sign-off")
