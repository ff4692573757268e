# ============================================================================
# eco_results.py  Readers of the ECO stage's results
# ============================================================================
import os
import re

TIMING_RUNS = [(corner, mode) for corner in ("SS", "FF") for mode in ("func", "shift")]
SLACK_LINE = re.compile(r"^(\S+) \((\S+)\)\s+(-?[\d.]+)\s+(-?[\d.]+)\s+(-?[\d.]+) \((MET|VIOLATED)\)\s*$")


def components(path):
    """Map each component of a DEF to (master, x, y, orient)."""
    result = {}
    with open(path) as stream:
        for line in stream:
            if line.startswith("COMPONENTS "):
                break
        else:
            raise ValueError("%s has no COMPONENTS section" % path)
        statement = ""
        for line in stream:
            if line.startswith("END COMPONENTS"):
                return result
            statement += line
            if not line.rstrip().endswith(";"):
                continue
            fields = statement.split()
            statement = ""
            name, master = fields[1].replace("\\", ""), fields[2]
            place = None
            for index, field in enumerate(fields):
                if field in ("PLACED", "FIXED", "COVER"):
                    place = (int(fields[index + 2]), int(fields[index + 3]), fields[index + 5])
            result[name] = (master, place)
    raise ValueError("%s has no end of its COMPONENTS section" % path)


def compare_components(base, eco):
    """Cells added, removed, resized (other master) and moved, by name."""
    added = sorted(set(eco) - set(base))
    removed = sorted(set(base) - set(eco))
    resized = sorted(name for name in set(base) & set(eco) if base[name][0] != eco[name][0])
    moved = sorted(name for name in set(base) & set(eco) if base[name][1] != eco[name][1])
    return {"cells_added": added, "cells_removed": removed, "cells_resized": resized, "cells_moved": moved}


def slacks(path):
    """Worst slack of each endpoint in a report of endpoint slacks."""
    result = {}
    lines = 0
    for line in open(path):
        match = SLACK_LINE.match(line.strip())
        if not match:
            continue
        lines += 1
        endpoint = match.group(1).replace("\\", "")
        slack = float(match.group(5))
        result[endpoint] = min(slack, result.get(endpoint, slack))
    if not lines:
        raise ValueError("%s holds no endpoint slack" % path)
    return result


def table(path):
    """Tab-separated lines of a result file."""
    return [line.rstrip("\n").split("\t") for line in open(path) if line.strip()]


def pairs(path):
    """Lines of 'key value...' as a dictionary."""
    result = {}
    for line in open(path):
        fields = line.split()
        if fields:
            result[fields[0]] = fields[1:]
    return result


def timing(directory, endpoints):
    """Base and ECO slacks of every run, with the changed and the other endpoints."""
    result = []
    for corner, mode in TIMING_RUNS:
        for check in ("setup", "hold"):
            base = slacks(os.path.join(directory, "timing", "base-%s-%s_%s.txt" % (corner, mode, check)))
            eco = slacks(os.path.join(directory, "timing", "eco-%s-%s_%s.txt" % (corner, mode, check)))
            changed = {name: (base.get(name), eco.get(name)) for name in endpoints if name in eco}
            losses = [(base[name] - eco[name], name) for name in set(base) & set(eco) if name not in endpoints]
            missing = sorted(set(base) - set(eco))
            result.append({
                "corner": corner, "mode": mode, "check": check,
                "base_worst": min(base.values()), "eco_worst": min(eco.values()),
                "changed": changed, "worst_loss": max(losses) if losses else (0.0, "none"),
                "missing": missing,
            })
    return result


def net_digests(path):
    """Hash of each regular net's DEF entry, and one of the special nets."""
    import hashlib
    result = {}
    special = hashlib.md5()
    section = None
    entry = []
    with open(path) as stream:
        for line in stream:
            if section is None:
                if line.startswith("NETS "):
                    section = "nets"
                elif line.startswith("SPECIALNETS "):
                    section = "special"
                continue
            if line.startswith("END "):
                section = None
                continue
            if section == "special":
                special.update(line.encode())
                continue
            entry.append(line)
            if line.rstrip().endswith(";"):
                name = entry[0].split()[1].replace("\\", "")
                result[name] = hashlib.md5("".join(entry).encode()).hexdigest()
                entry = []
    return result, special.hexdigest()
