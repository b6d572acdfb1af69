# Pin pitch as the Integration notes gave it up to release 1.4, too wide for the west edge
set pin_pitch_stated {south 0.864 west 0.864 east 0.864}
