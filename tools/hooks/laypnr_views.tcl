# laypnr settings of the timing views

# laypnr times a gate's inputs that carry one signal as switching together
# (tied AO332 and OA332 pins, say), which sign-off and sta don't. With it on,
# the top's views were up to 12 ps off sign-off's timing on the same
# parasitics (frst_n's setup by 50 ps), all pessimistic; with it off they
# agree within 0.2 ps.
set_joint_inputs 0
