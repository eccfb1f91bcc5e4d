# Release 1.2 against the finished release 1.1 top.
[frozen]
start = "build/eco/mdu_top/final.def"
keep = ["outline", "pins", "pin_order", "placement", "logic"]
except = ["spare_*"]
reason = "release 1.2 adds spare clusters, whose cells and tie nets are new, in free sites of the finished 1.1 layout; every 1.1 cell keeps its place and the logic is 1.1's"
