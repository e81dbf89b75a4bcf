# Scan description, test procedure and stand-alone constraints of the hand-off

handoff-test:
