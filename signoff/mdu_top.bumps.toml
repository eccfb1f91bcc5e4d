# Feed points of the bump array, written by scripts/bump_sources.py from the top's DEF once
# its M8 and M9 mesh exists. Until then the lists are empty.
[power.sources]
VDD = []
VSS = []
