# ============================================================================
# picture_scale.py : layout picture scaled to its final width
# ============================================================================
# Runs in klayout -zz with -rd source=PNG -rd target=PNG -rd width=PIXELS.

import pya

image = pya.QImage(source)
if image.isNull():
    raise RuntimeError(f"cannot read {source}")

scaled = image.scaledToWidth(int(width), pya.Qt.SmoothTransformation)
if not scaled.save(target):
    raise RuntimeError(f"cannot write {target}")
