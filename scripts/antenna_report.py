"""Findings of an antenna deck's report by rule; fails on any, or on a partial report"""
import re
import sys
import xml.etree.ElementTree as ET

METALS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]
VIAS = ["Via1", "Via2", "Via3", "Via4", "TopVia1", "TopVia2"]
METAL_SUMS = ["m1_ratio", "sum_m1_m2", "sum_m1_m3", "sum_m1_m4", "sum_m1_m5", "sum_m1_tm1", "sum_m1_tm2"]
VIA_SUMS = ["sum_v1", "sum_v1_v2", "sum_v1_v3", "sum_v1_v4", "sum_v1_tv1", "sum_v1_tv2"]
# The cumulative ratio that each step's rule compares with its limit
RATIO_OF = {}
for metal, ratio in zip(METALS, METAL_SUMS):
    RATIO_OF["Ant.b_" + metal] = RATIO_OF["Ant.e_" + metal] = ratio
for via, ratio in zip(VIAS, VIA_SUMS):
    RATIO_OF["Ant.d_" + via] = RATIO_OF["Ant.f_" + via] = ratio
VALUE = re.compile(r"\[#(\w+)\] float: ([-0-9.eE+]+)")
EXPECTED = (["Ant.a", "Ant.c", "Ant.g", "Ant.h", "Ant.i"]
            + ["Ant.b_" + m for m in METALS] + ["Ant.e_" + m for m in METALS]
            + ["Ant.d_" + v for v in VIAS] + ["Ant.f_" + v for v in VIAS])


def main():
    path, top = sys.argv[1], sys.argv[2]
    prefix = "antenna-strict: %s:" % top
    try:
        root = ET.parse(path).getroot()
    except (OSError, ET.ParseError) as error:
        print("%s can't read %s: %s" % (prefix, path, error))
        print("%s FAIL" % prefix)
        return 1
    problems = []
    if root.findtext("top-cell") != top:
        problems.append("the report is for cell %r" % root.findtext("top-cell"))
    # Rules are the categories named Ant.*; the deck's other categories hold
    # the ratios that it attaches to each finding
    names = [c.findtext("name") for c in root.iter("category")]
    names = [name for name in names if name and name.startswith("Ant.")]
    missing = [name for name in EXPECTED if name not in names]
    if missing:
        problems.append("rules missing from the report: " + ", ".join(missing))
    counts = dict((name, 0) for name in names)
    worst = {}
    for item in root.iter("item"):
        rule = (item.findtext("category") or "").strip("'")
        if rule not in counts:
            problems.append("a finding under an unknown rule %r" % rule)
            continue
        counts[rule] += 1
        values = dict(VALUE.findall(" ".join(v.text or "" for v in item.iter("value"))))
        if rule in RATIO_OF and RATIO_OF[rule] in values:
            worst[rule] = max(worst.get(rule, 0.0), float(values[RATIO_OF[rule]]))
    print("%s %d rules read, %d findings" % (prefix, len(names), sum(counts.values())))
    for name in names:
        if counts[name]:
            ratio = " (largest ratio %.1f)" % worst[name] if name in worst else ""
            print("%s   %-18s %d%s" % (prefix, name, counts[name], ratio))
    for problem in problems:
        print("%s %s" % (prefix, problem))
    failed = problems or any(counts.values())
    print("%s %s" % (prefix, "FAIL" if failed else "PASS"))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
