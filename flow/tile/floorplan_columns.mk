# Release 1.0's floorplan (columns) takes the settings of flow/tile/config.mk
# as they stand.
