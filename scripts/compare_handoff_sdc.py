import sys

TOLERANCE_PS = 0.01


def read_results(path):
    results = {"wns": {}, "tns": {}, "endpoint": {}, "faults": []}
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            words = line.split()
            if not words:
                continue
            if words[0] in ("wns", "tns") and len(words) == 3:
                results[words[0]][words[1]] = float(words[2])
            elif words[0] == "endpoint" and len(words) == 4:
                results["endpoint"][(words[1], words[2])] = float(words[3])
            elif words[0] == "fault":
                results["faults"].append(line.split(None, 1)[1].rstrip())
            elif words[0] in ("sdc", "written") and len(words) == 2:
                results[words[0]] = words[1]
            else:
                raise ValueError(f"{path} line {number} is not understood: {line.rstrip()}")
    for key in ("sdc", "written"):
        if key not in results:
            raise ValueError(f"{path} has no {key} line")
    for role in ("setup", "hold"):
        if role not in results["wns"] or role not in results["tns"]:
            raise ValueError(f"{path} has no {role} slack")
    return results


def written_constraints(path):
    with open(path) as stream:
        return [line for line in stream.read().splitlines() if line.strip() and not line.startswith("#")]


failures = []
rows = []
for prefix in sys.argv[1:]:
    view = prefix.rsplit("/", 1)[-1]
    try:
        handoff = read_results(prefix + ".handoff.txt")
        committed = read_results(prefix + ".committed.txt")
        handoff_sdc = written_constraints(handoff["written"])
        committed_sdc = written_constraints(committed["written"])
    except (OSError, ValueError) as error:
        failures.append(f"{view}: {error}")
        continue

    for role, results in (("hand-off", handoff), ("committed", committed)):
        failures.extend(f"{view}, {role} SDC: {fault}" for fault in results["faults"])

    # the top times these views, so a negative slack with either file fails
    for role, results in (("hand-off", handoff), ("committed", committed)):
        for check in ("setup", "hold"):
            negative = sorted((slack, pin) for (kind, pin), slack in results["endpoint"].items()
                              if kind == check and slack < 0)
            if results["wns"][check] < 0 or negative:
                worst = ", ".join(f"{pin} {slack:.3f} ps" for slack, pin in negative[:3])
                failures.append(f"{view}, {role} SDC: {check} slack {results['wns'][check]:.3f} ps, "
                                f"{len(negative)} endpoint{'' if len(negative) == 1 else 's'} below zero, the worst: {worst or 'none listed'}")

    for key in ("wns", "tns"):
        for check in ("setup", "hold"):
            difference = abs(handoff[key][check] - committed[key][check])
            if difference > TOLERANCE_PS:
                failures.append(f"{view}: {check} {key} {handoff[key][check]:.3f} ps with the hand-off SDC, "
                                f"{committed[key][check]:.3f} ps with the committed SDC")

    ends = set(handoff["endpoint"]) | set(committed["endpoint"])
    missing = sorted(end for end in ends if end not in handoff["endpoint"] or end not in committed["endpoint"])
    for check, pin in missing[:10]:
        failures.append(f"{view}: {check} endpoint {pin} is timed with only one of the two SDC files")
    if len(missing) > 10:
        failures.append(f"{view}: {len(missing) - 10} more endpoints are timed with only one of the two")
    moved = sorted(((abs(handoff["endpoint"][end] - committed["endpoint"][end]), end) for end in ends
                    if end not in missing), reverse=True)
    worst_move = moved[0][0] if moved else 0.0
    shifted = [(difference, end) for difference, end in moved if difference > TOLERANCE_PS]
    for difference, (check, pin) in shifted[:10]:
        failures.append(f"{view}: {check} slack at {pin} is {handoff['endpoint'][(check, pin)]:.3f} ps with the "
                        f"hand-off SDC, {committed['endpoint'][(check, pin)]:.3f} ps with the committed SDC")
    if len(shifted) > 10:
        failures.append(f"{view}: {len(shifted) - 10} more endpoints differ by more than {TOLERANCE_PS} ps")

    if handoff_sdc != committed_sdc:
        different = sorted(set(handoff_sdc) ^ set(committed_sdc))
        failures.append(f"{view}: the timer holds different constraints from the two SDC files, "
                        f"{len(different)} lines differ, the first: {different[0] if different else 'order'}")

    rows.append((view, committed["wns"]["setup"], handoff["wns"]["setup"], committed["wns"]["hold"],
                 handoff["wns"]["hold"], len(ends), worst_move))

print(f"{'view':<10} {'setup committed':>16} {'setup hand-off':>15} {'hold committed':>15} "
      f"{'hold hand-off':>14} {'endpoints':>10} {'largest change':>15}")
for view, setup_committed, setup_handoff, hold_committed, hold_handoff, ends, move in rows:
    print(f"{view:<10} {setup_committed:>16.3f} {setup_handoff:>15.3f} {hold_committed:>15.3f} "
          f"{hold_handoff:>14.3f} {ends:>10} {move:>15.4f}")
print("slacks in ps")
for failure in failures:
    print(f"  {failure}")
if failures or not rows:
    print(f"HANDOFF SDC FAIL ({len(failures)} found)")
    sys.exit(1)
print(f"HANDOFF SDC PASS: {len(rows)} views time alike with the hand-off and the committed SDC, "
      "with every port timed and no negative slack")
