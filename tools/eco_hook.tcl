# B0 ECO settings for the layout tool

# Hold margin just under zero
# At a margin of 0 the tool pads every end that meets hold by a narrow amount (RSZ-9495), which on A0's
# routed database added 740 buffers and resized 89 cells although no end missed 10 ps. Just under zero it
# repairs only ends that miss, so the ECO stays small.
set eco_hold_margin -0.1
