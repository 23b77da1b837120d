# Pingtung-DDC variant a: crossings of its source patches
# Its patches add no crossing.
