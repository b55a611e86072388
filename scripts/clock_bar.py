# ============================================================================
# clock_bar.py
# Clock targets and the 5% release bar
# ============================================================================
import json

# Targets of the functional specification, section 8.1. A seed meets the
# release bar only where every clock reaches 5% above its target.
#  clock                target   bar (MHz)
CLOCKS = {
    "client_word_clock": (150.0,  157.5),
    "core_clock":        ( 90.0,   94.5),
    "line_word_clock":   (150.0,  157.5),
    "management_clock":  ( 50.0,   52.5),
}


def clock_figures(report):
    """Achieved and constrained MHz of every clock in a nextpnr report."""
    fmax = json.loads(report.read_text())["fmax"]
    return {name: (float(value["achieved"]), float(value["constraint"])) for name, value in fmax.items()}


def clock_margins(report):
    """Lines to print, problems found and the achieved MHz of each clock."""
    lines, problems, achieved_by_clock = [], [], {}
    try:
        figures = clock_figures(report)
    except (OSError, ValueError, KeyError, TypeError, AttributeError) as error:
        return lines, [f"no clock figures in {report} ({type(error).__name__}: {error})"], achieved_by_clock

    for clock, (target, bar) in CLOCKS.items():
        names = [name for name in figures if name.split("$")[-1] == clock]
        if len(names) != 1:
            problems.append(f"{clock}: {len(names)} figures in the report, expected 1")
            lines.append(f"    {clock:<20} {'-':>8}      target {target:6.1f}  {'-':>7}  FAIL")
            continue
        achieved, constraint = figures[names[0]]
        achieved_by_clock[clock] = achieved
        margin = 100.0 * (achieved / target - 1.0)
        verdict = "pass"
        if constraint < target:
            problems.append(f"{clock}: constrained at {constraint:.2f} MHz, below its target of {target:.1f} MHz")
            verdict = "FAIL"
        if achieved < bar:
            problems.append(f"{clock}: {achieved:.2f} MHz is {margin:+.1f}% on {target:.1f} MHz, "
                            f"under the bar of {bar:.1f} MHz")
            verdict = "FAIL"
        lines.append(f"    {clock:<20} {achieved:8.2f} MHz  target {target:6.1f}  {margin:+6.1f}%  {verdict}")
    return lines, problems, achieved_by_clock
