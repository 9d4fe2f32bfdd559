# Global placement, before it starts

# Hold scan_en out of port buffering and of the timing-driven placer's buffering, which stops with
# RSZ-2008 on a net of 5,000 scan enables. Repair after placement buffers it for slew.
set_dont_touch [get_nets scan_en]
