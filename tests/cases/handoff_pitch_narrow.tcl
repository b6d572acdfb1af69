# Pin pitch of the compact part, too narrow for the west edge of releases 1.0 to 1.4
set pin_pitch_stated {south 0.864 west 0.288 east 0.864}
