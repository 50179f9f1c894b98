"""Dauntless-DFT reference model."""
