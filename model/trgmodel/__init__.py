"""Bit-exact reference model of the slow-track trigger board."""
