import re
import sys

source, scale, target = sys.argv[1], sys.argv[2], sys.argv[3]
with open(source) as stream:
    text = stream.read()

# CAPACITANCE
# The kit's extraction rules are nominal. The slow and fast corners scale
# every capacitance by the spread of the kit's other rule sets, through the
# unit alone, as sign-off does.
text, count = re.subn(r"^\*C_UNIT 1 PF$", f"*C_UNIT {scale} PF", text, count=1, flags=re.M)
if count != 1:
    sys.exit(f"corner_spef: {source} has no '*C_UNIT 1 PF' line")

# NAMES
# The layout is flat, so a slash in a name that the writer left unescaped
# belongs to the name. A reader would take it for a level of hierarchy, so
# such a file gets another divider.
header = text[: text.find("*D_NET")]
if re.search(r"^\*\d+ \S*[^\\\s]/", header, re.M):
    text = text.replace("*DIVIDER /", "*DIVIDER |", 1)

with open(target, "w") as stream:
    stream.write(text)
