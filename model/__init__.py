"""Reference model of the Kumamoto-DBF deblocking cluster."""
