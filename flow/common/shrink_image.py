import os
import sys

import pya

# Run inside KLayout, which passes source, target and limit (bytes) with -rd. KLayout turns
# sys.exit with a message into exit code 0, so failures print first and exit with a number.


def fail(message):
    print(f"shrink_image: {message}", file=sys.stderr)
    sys.exit(1)


picture = pya.QImage(source)
if picture.isNull():
    fail(f"cannot read {source}")

# PALETTE, THEN SCALE
# A layout picture has few colours, so a palette alone usually brings it under the limit.
while True:
    small = picture.convertToFormat(pya.QImage.Format_Indexed8)
    if not small.save(target):
        fail(f"cannot write {target}")
    size = os.path.getsize(target)
    if size <= int(limit):
        break
    if picture.width() < 800:
        os.remove(target)
        fail(f"{target} is {size} bytes at {picture.width()} px wide, over the limit of {limit}")
    picture = picture.scaledToWidth(picture.width() * 4 // 5, pya.Qt.SmoothTransformation)

print(f"{target}: {small.width()} x {small.height()} px, {size} bytes")
