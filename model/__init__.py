"""Reference model of the receive-side die-to-die adapter."""
