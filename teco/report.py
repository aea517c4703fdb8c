import json

from teco import __version__

VERSION = 1
SUMMARY_FIELDS = ("wns_ps", "tns_ps", "setup_violations", "hold_violations", "slew_violations", "cap_violations",
                  "fanout_violations")
# Worker summary keys for each report field
SUMMARY_KEYS = {"wns_ps": ("wns_ps", "wns"), "tns_ps": ("tns_ps", "tns"),
                "setup_violations": ("setup_violations",), "hold_violations": ("hold_violations",),
                "slew_violations": ("slew_violations",), "cap_violations": ("cap_violations",),
                "fanout_violations": ("fanout_violations",)}
PASS_NAMES = ("load", "drv", "setup", "hold", "check", "write")
TIMED_PASSES = ("load", "drv", "setup", "hold", "check")


def scene_summary(reply):
    row = {}
    for field, keys in SUMMARY_KEYS.items():
        value = next((reply[key] for key in keys if key in reply), None)
        if value is None:
            raise ValueError(f"worker summary has no {field}: {sorted(reply)}")
        row[field] = round(float(value), 3) if field.endswith("_ps") else int(value)
    return row


def build(engine, seconds, estimator):
    scenes = {}
    for scene in engine.scenes:
        scenes[scene] = {"before": scene_summary(engine.start_summary[scene]),
                         "after": scene_summary(engine.final[scene])}
    area_end = engine.netlist.std_area()
    predicted = {}
    for scene in sorted(engine.predicted):
        state = engine.current[scene]
        predicted[scene] = {endpoint: {"setup_ps": rounded(state.setup.get(endpoint)),
                                       "hold_ps": rounded(state.hold.get(endpoint))}
                            for endpoint in sorted(engine.predicted[scene])}
    edits = dict(engine.edit_counts)
    edits["commits"] = engine.commits
    edits["trials"] = engine.trials
    edits["cached_trials"] = engine.cache_hits
    edits["projected_trials"] = engine.projected
    edits["bounded_trials"] = engine.bounded
    edits["estimated_trials"] = engine.estimated
    edits["rounds"] = engine.rounds
    edits["by_pass"] = {name: dict(counts) for name, counts in engine.pass_counts.items()}
    edits["search"] = {"seconds": round(engine.search_seconds, 2), "trials": engine.search_trials,
                       "commits": engine.search_commits}
    batches = engine.batch_pass.figures_for_report() if engine.batch_pass is not None else None
    passes = {name: dict(engine.pass_figures[name], seconds=round(seconds.get(name, engine.seconds.get(name, 0.0)), 2))
              for name in TIMED_PASSES}
    repair_batches = {kind: stage.figures_for_report() for kind, stage in sorted(engine.repair_batches.items())}
    return {
        "version": VERSION,
        "tool_version": __version__,
        "seconds": {"total": round(seconds.get("total", 0.0), 2),
                    **{name: round(seconds.get(name, 0.0), 2) for name in PASS_NAMES}},
        "scenes": scenes,
        "area": {"start_um2": round(engine.area_start, 4), "end_um2": round(area_end, 4),
                 "growth_um2": round(area_end - engine.area_start, 4),
                 "growth_fraction": round((area_end - engine.area_start) / engine.area_start, 6)
                 if engine.area_start else 0.0,
                 "budget_um2": round(engine.area_budget, 4)},
        "edits": edits,
        "estimator": estimator,
        "left": engine.left,
        "predicted": predicted,
        "setup_batches": batches,
        "passes": passes,
        "repair_batches": repair_batches,
        "leakage": engine.leakage,
    }


def rounded(value):
    return None if value is None else round(value, 3)


def write_json(report, path):
    with open(path, "w") as handle:
        json.dump(report, handle, indent=1, sort_keys=True)
        handle.write("\n")


def text(report):
    lines = [f"teco {report.get('tool_version', __version__)} report", ""]

    # SCENES
    lines.append(f"{'scene':20s} {'':6s} {'WNS ps':>9s} {'TNS ps':>11s} {'setup':>6s} {'hold':>6s} "
                 f"{'slew':>5s} {'cap':>5s} {'fanout':>6s}")
    for scene, row in sorted(report["scenes"].items()):
        for when in ("before", "after"):
            figures = row[when]
            lines.append(f"{scene if when == 'before' else '':20s} {when:6s} {figures['wns_ps']:9.1f} "
                         f"{figures['tns_ps']:11.1f} {figures['setup_violations']:6d} {figures['hold_violations']:6d} "
                         f"{figures['slew_violations']:5d} {figures['cap_violations']:5d} "
                         f"{figures['fanout_violations']:6d}")
    lines.append("")

    # AREA AND EDITS
    area = report["area"]
    lines.append(f"area {area['start_um2']:.2f} um2 to {area['end_um2']:.2f} um2, growth "
                 f"{100.0 * area['growth_fraction']:.2f}% against a budget of {area['budget_um2']:.2f} um2")
    edits = report["edits"]
    lines.append(f"edits: {edits['swap']} swaps, {edits['resize']} resizes, {edits['insert']} inserts, "
                 f"{edits['move']} moves in {edits['commits']} commits of {edits['trials']} trials "
                 f"({edits.get('cached_trials', 0)} more judged from earlier trials, "
                 f"{edits.get('projected_trials', 0)} rejected by projection, "
                 f"{edits.get('bounded_trials', 0)} bounded by a parallel path, "
                 f"{edits.get('estimated_trials', 0)} below the unloading estimate), "
                 f"{edits['rounds']} rounds")
    for name, counts in sorted(edits["by_pass"].items()):
        if counts.get("commits"):
            lines.append(f"  {name}: {counts['commits']} commits, {counts['swap']} swaps, {counts['resize']} "
                         f"resizes, {counts['insert']} inserts, {counts['move']} moves")
    lines += batch_lines(report.get("setup_batches"), edits.get("search"))
    lines += repair_lines(report.get("repair_batches"))
    lines += pass_lines(report.get("passes"))
    leakage = report.get("leakage") or {}
    if leakage.get("start") and leakage.get("end"):
        start, end = leakage["start"], leakage["end"]
        lines.append(f"leakage at {start['scene']}: standard cells {1e6 * start['cells_w']:.2f} uW to "
                     f"{1e6 * end['cells_w']:.2f} uW ({100.0 * (end['cells_w'] / start['cells_w'] - 1.0):+.1f}%)"
                     if start["cells_w"] else "leakage: none read")
    seconds = report["seconds"]
    lines.append("seconds: " + ", ".join(f"{name} {seconds[name]:.1f}" for name in ("total",) + PASS_NAMES))
    lines.append("")

    # ESTIMATOR
    for corner, fit in sorted(report["estimator"].items()):
        lines.append(f"estimator {corner}: r {fit.get('r_kohm_per_um')} kohm/um, c {fit.get('c_ff_per_um')} fF/um, "
                     f"median error {fit.get('median_cap_error')} cap, {fit.get('median_elmore_error')} Elmore")
    lines.append("")

    # LEFT
    left = report["left"]
    lines.append(f"violations left: {len(left)}")
    counts = {}
    for item in left:
        key = (item["kind"], item["reason"])
        counts[key] = counts.get(key, 0) + 1
    for (kind, reason), count in sorted(counts.items()):
        lines.append(f"  {kind:6s} {reason:16s} {count}")
    for item in left:
        mark = ""
        if item["kind"] == "hold":
            mark = " unfixable" if item.get("unfixable") else ""
        lines.append(f"{item['scene']:20s} {item['kind']:6s} {item['endpoint']} {item['slack_ps']:.2f} "
                     f"{item['reason']}{mark} {json.dumps(item['figures'], sort_keys=True)}")
    return "\n".join(lines) + "\n"


def batch_lines(batches, search):
    if not batches:
        return []
    lines = []
    survey = batches.get("survey") or {}
    if survey:
        lines.append(f"survey: {survey.get('cone_cells', 0)} cone cells, by flavor "
                     + " ".join(f"{key} {value}" for key, value in sorted(survey.get("by_flavor", {}).items()))
                     + ", by size steps left "
                     + " ".join(f"{key} {value}" for key, value in sorted(survey.get("by_size_steps_left", {}).items()))
                     + f", {survey.get('hold_exposed', 0)} exposed to hold")
        what_if = survey.get("what_if") or {}
        for scene in sorted(key for key in what_if if isinstance(what_if[key], dict)):
            lines.append(f"  what-if, {what_if['members']} Vt steps: {scene} TNS {what_if[scene]['tns_ps']:.1f} ps, "
                         f"{what_if[scene]['hold_below_margin']} hold endpoints below the margin")
    for name in ("vt", "size"):
        step = batches["steps"][name]
        lines.append(f"{name} batches: {step['accepted']} accepted ({step['members']} members), {step['refused']} "
                     f"refused, {step['dropped']} members dropped, {step['splits']} splits, {step['retimes']} "
                     f"re-times, {step['seconds']:.1f} s")
    if search:
        lines.append(f"per-path search: {search['commits']} commits in {search['trials']} trials, "
                     f"{search['seconds']:.1f} s")
    repairs = batches.get("hold_repairs", [])
    if repairs:
        lines.append(f"hold repairs in batches: {len(repairs)} delay cells, "
                     f"{sum(item['pushed'] for item in repairs)} cells pushed, "
                     f"{sum(1 for item in repairs if item['halo_segment'])} in segments cut by a halo")
    return lines


def repair_lines(stages):
    lines = []
    for kind, figures in sorted((stages or {}).items()):
        step = figures["step"]
        lines.append(f"{kind} batches: {step['accepted']} accepted ({step['members']} members, {step['repairs']} hold "
                     f"repairs), {step['refused']} refused, {step['dropped']} members dropped, {step['splits']} "
                     f"splits, {step['left']} left to the search, {step['retimes']} re-times, {step['seconds']:.1f} s")
    return lines


def pass_lines(passes):
    if not passes:
        return []
    lines = [f"{'pass':6s} {'seconds':>8s} {'re-times':>8s} {'trials':>6s} {'batches':>7s} {'committed':>9s} "
             f"{'splits':>6s} {'members':>7s} {'repairs':>7s}"]
    for name in TIMED_PASSES:
        row = passes.get(name)
        if row is None:
            continue
        lines.append(f"{name:6s} {row['seconds']:8.1f} {row['retimes']:8d} {row['trials']:6d} {row['batches_tried']:7d} "
                     f"{row['batches_committed']:9d} {row['splits']:6d} {row['members_committed']:7d} "
                     f"{row['repairs_committed']:7d}")
    return lines


def write_text(report, path):
    with open(path, "w") as handle:
        handle.write(text(report))
